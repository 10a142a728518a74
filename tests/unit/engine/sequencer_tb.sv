// Engine test: sequencer with a behavioural factor store

`timescale 1ns/1ps

module sequencer_tb;

  parameter int LANES = 3;

  localparam int MAX_BEATS = 4096;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;

  logic         reg_valid = 1'b0;
  logic         reg_write = 1'b0;
  logic [11:2]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic [3:0]   reg_wstrb = '0;
  logic [31:0]  reg_rdata;
  logic         reg_error;

  logic         in_valid = 1'b0;
  logic [127:0] in_data = '0;
  logic [3:0]   in_index = '0;
  logic         in_last = 1'b0;
  logic         in_ready;
  logic         in_flush;

  logic         out_valid;
  logic [127:0] out_data;
  logic         out_last;
  logic [1:0]   out_user;
  logic         out_ready = 1'b1;

  logic         store_read;
  logic         store_write;
  logic [8:0]   store_address;
  logic [639:0] store_write_data;
  logic [639:0] store_read_data;
  logic         store_read_valid;
  logic         bist_start;
  logic         bist_busy;

  sequencer #(
    .LANES (LANES)
  ) u_dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (1'b0),
    .reg_valid        (reg_valid),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_wstrb        (reg_wstrb),
    .reg_rdata        (reg_rdata),
    .reg_error        (reg_error),
    .in_valid         (in_valid),
    .in_data          (in_data),
    .in_index         (in_index),
    .in_last          (in_last),
    .in_ready         (in_ready),
    .in_flush         (in_flush),
    .in_frame_error   (1'b0),
    .out_valid        (out_valid),
    .out_data         (out_data),
    .out_last         (out_last),
    .out_user         (out_user),
    .out_ready        (out_ready),
    .store_read       (store_read),
    .store_write      (store_write),
    .store_address    (store_address),
    .store_write_data (store_write_data),
    .store_read_data  (store_read_data),
    .store_read_valid (store_read_valid),
    .bist_request     (1'b0),
    .bist_start       (bist_start),
    .bist_running     (1'b0),
    .bist_done        (1'b0),
    .bist_busy        (bist_busy)
  );

  always #5 clk = ~clk;

  // Factor store: read data three cycles after the request
  logic [639:0] memory [512];
  logic [639:0] read_pipe [3];
  logic [2:0]   read_valid_pipe = '0;

  always @(posedge clk) begin
    if (store_write) begin
      memory[store_address] <= store_write_data;
    end
    read_pipe[0]    <= memory[store_address];
    read_pipe[1]    <= read_pipe[0];
    read_pipe[2]    <= read_pipe[1];
    read_valid_pipe <= {read_valid_pipe[1:0], store_read};
  end

  assign store_read_data  = read_pipe[2];
  assign store_read_valid = read_valid_pipe[2];

  // Register access, one cycle each
  task automatic write_register(input logic [11:0] address, input logic [31:0] value);
    @(negedge clk);
    reg_valid = 1'b1;
    reg_write = 1'b1;
    reg_addr  = address[11:2];
    reg_wdata = value;
    reg_wstrb = 4'hF;
    @(negedge clk);
    reg_valid = 1'b0;
    reg_write = 1'b0;
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    @(negedge clk);
    reg_valid = 1'b1;
    reg_write = 1'b0;
    reg_addr  = address[11:2];
    #1;
    value = reg_rdata;
    @(negedge clk);
    reg_valid = 1'b0;
  endtask

  // Matrix beats, presented while the engine is ready
  logic [127:0] source [MAX_BEATS];
  logic [127:0] expect_beats [MAX_BEATS];
  int           source_next = 0;
  int           source_end = 0;

  always @(posedge clk) begin
    if (in_valid && in_ready) begin
      source_next <= source_next + 1;
    end
  end

  always @(negedge clk) begin
    in_valid = (source_next < source_end) && !in_flush;
    in_data  = source[source_next];
    in_index = 4'(source_next % 16);
    in_last  = (source_next % 16) == 15;
  end

  // Coefficient beats against the expected file
  int expect_next = 0;
  int errors = 0;
  int print_limit = 8;

  initial begin
    void'($value$plusargs("print_limit=%d", print_limit));
  end
  int beats_seen = 0;
  logic random_stall = 1'b0;

  always @(posedge clk) begin
    if (out_valid && out_ready) begin
      if (out_data !== expect_beats[expect_next]) begin
        errors++;
        if (errors <= print_limit) begin
          $display("FAIL beat %0d (group %0d row %0d half %0d): got %h expected %h", expect_next, expect_next / 16,
                   (expect_next % 16) / 2, expect_next % 2, out_data, expect_beats[expect_next]);
        end
      end
      if (out_user[0] !== (expect_next % 16 == 0) || out_last !== (expect_next % 16 == 15)) begin
        errors++;
        $display("FAIL beat %0d framing user %b last %b", expect_next, out_user, out_last);
      end
      expect_next++;
      beats_seen++;
    end
  end

  always @(negedge clk) begin
    out_ready = random_stall ? ($urandom_range(0, 3) != 0) : 1'b1;
  end

  // Wait for the pass to end
  task automatic wait_idle(input int limit);
    logic [31:0] status;
    int          cycles;
    cycles = 0;
    do begin
      repeat (50) @(posedge clk);
      cycles += 50;
      read_register(12'h008, status);
    end while (status[0] && cycles < limit);
    if (status[0]) begin
      $display("FAIL pass still busy after %0d cycles", limit);
      errors++;
    end
  endtask

  task automatic report_pass(input string name);
    logic [31:0] value;
    read_register(12'h028, value);
    $display("%s: PASS_CYCLES %0d", name, value);
    read_register(12'h02C, value);
    $display("%s: MAX_GROUP_CYCLES %0d", name, value);
    read_register(12'h030, value);
    $display("%s: MAX_PIVOT_CYCLES %0d", name, value);
    read_register(12'h00C, value);
    $display("%s: ERROR 0x%02h", name, value);
    read_register(12'h024, value);
    $display("%s: GROUP_DONE %0d", name, value);
  endtask

  task automatic run_factor(input int first, input int count, input logic [7:0] active);
    write_register(12'h010, {24'd0, active});
    write_register(12'h01C, first);
    write_register(12'h020, count);
    write_register(12'h004, 32'h1);
    wait_idle(400 * count + 1000);
  endtask

  task automatic run_update(input int first, input int count, input logic [7:0] leave);
    write_register(12'h014, {24'd0, leave});
    write_register(12'h01C, first);
    write_register(12'h020, count);
    write_register(12'h004, 32'h2);
    wait_idle(600 * count + 1000);
  endtask

  // Optional trace of the engine's schedule
  logic trace;

  initial begin
    trace = $test$plusargs("trace");
  end

  logic [3:0] last_state = '0;

  always @(posedge clk) begin
    if (trace && u_dut.pass_state != last_state) begin
      $display("%0t state %0d (%s)", $time, u_dut.pass_state, u_dut.pass_state.name());
    end
    last_state <= u_dut.pass_state;
  end

  always @(posedge clk) begin
    if (trace && (u_dut.fac_issue || u_dut.fac_scale_issue)) begin
      $display("%0t factor column %0d term %0d init %b round %0d last %b scale %b lanes %b row %0d", $time,
               u_dut.fac_column, u_dut.fac_term, u_dut.fac_term_init, u_dut.fac_round, u_dut.fac_last_term,
               u_dut.fac_scale_issue, u_dut.op_valid, u_dut.op_row_select);
    end
    if (trace && u_dut.pass_state == 8 && !u_dut.sol_issue) begin
      $display("%0t solve stall phase %0d row %0d term %0d init %b round %0d busy %b", $time, u_dut.sol_phase, u_dut.sol_row,
               u_dut.sol_term, u_dut.sol_term_init, u_dut.sol_round, u_dut.row_busy);
    end
    if (trace && u_dut.pass_state == 9) begin
      $display("%0t correct phase %0d issue %b term %0d round %0d stall %b", $time, u_dut.cor_phase, u_dut.cor_issue, u_dut.cor_term, u_dut.cor_round, u_dut.cor_stall);
    end
    if (trace && u_dut.pass_state == 6) begin
      $display("%0t delete phase %0d z %b/%0d l %b/%0d init %b start %b started %0d betas %0d", $time, u_dut.del_phase, u_dut.z_pick_valid, u_dut.z_pick,
               u_dut.l_pick_valid, u_dut.l_pick, u_dut.init_issue, u_dut.start_issue, u_dut.del_started, u_dut.del_betas);
    end
    if (trace && u_dut.pivot_event) begin
      $display("%0t pivot %0d", $time, u_dut.wb_pivot_write_value);
    end
    if (trace && u_dut.recip_request) begin
      $display("%0t reciprocal of %0d", $time, u_dut.recip_operand);
    end
  end

  // Scenarios
  string scenario;
  int    groups;
  logic [63:0] cases [32];
  logic [127:0] all_gram [MAX_BEATS];
  logic [127:0] all_chan [MAX_BEATS];
  logic [127:0] all_coef [MAX_BEATS];

  initial begin
    logic [31:0] value;
    if (!$value$plusargs("scenario=%s", scenario)) begin
      scenario = "workload";
    end
    if (!$value$plusargs("groups=%d", groups)) begin
      groups = 256;
    end
    random_stall = $test$plusargs("stall");
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    read_register(12'h000, value);
    if (value !== 32'h4456_5043) begin
      $display("FAIL ID %h", value);
      errors++;
    end

    if (scenario == "workload") begin
      $display("sequencer_tb: workload, %0d groups, LANES %0d", groups, LANES);
      $readmemh("tests/cases/workload_gram.hex", source);
      source_next = 0;
      source_end  = 16 * groups;
      run_factor(0, groups, 8'hFF);
      report_pass("factor");
      $readmemh("tests/cases/workload_chan.hex", source);
      $readmemh("tests/cases/workload_coef.hex", expect_beats);
      source_next = 0;
      source_end  = 16 * groups;
      expect_next = 0;
      run_update(0, groups, 8'h01);
      report_pass("update");
      if (beats_seen != 16 * groups) begin
        $display("FAIL %0d coefficient beats of %0d", beats_seen, 16 * groups);
        errors++;
      end
    end else if (scenario == "masks") begin
      $readmemh("tests/cases/masks_list.hex", cases);
      $readmemh("tests/cases/masks_gram.hex", all_gram);
      $readmemh("tests/cases/masks_chan.hex", all_chan);
      $readmemh("tests/cases/masks_coef.hex", all_coef);
      for (int index = 0; index < 32 && cases[index] !== 64'hFFFF_FFFF_FFFF_FFFF; index++) begin
        int first_beat;
        int count;
        first_beat = int'(cases[index][63:48]);
        count      = int'(cases[index][47:32]);
        $display("sequencer_tb: case %0d active 0x%02h leave 0x%02h groups %0d from %0d", index,
                 cases[index][23:16], cases[index][15:8], count, cases[index][31:24]);
        for (int beat = 0; beat < 16 * count; beat++) begin
          source[beat]       = all_gram[first_beat + beat];
          expect_beats[beat] = all_coef[first_beat + beat];
        end
        write_register(12'h00C, 32'hFF);
        source_next = 0;
        source_end  = 16 * count;
        run_factor(int'(cases[index][31:24]), count, cases[index][23:16]);
        for (int beat = 0; beat < 16 * count; beat++) begin
          source[beat] = all_chan[first_beat + beat];
        end
        source_next = 0;
        source_end  = 16 * count;
        expect_next = 0;
        beats_seen  = 0;
        run_update(int'(cases[index][31:24]), count, cases[index][15:8]);
        report_pass($sformatf("case %0d leave 0x%02h", index, cases[index][15:8]));
        read_register(12'h00C, value);
        if (value[7:0] !== cases[index][7:0]) begin
          $display("FAIL case %0d ERROR 0x%02h expected 0x%02h", index, value[7:0], cases[index][7:0]);
          errors++;
        end
        if (beats_seen != 16 * count) begin
          $display("FAIL case %0d: %0d coefficient beats of %0d", index, beats_seen, 16 * count);
          errors++;
        end
      end
    end else if (scenario == "files") begin
      string gram_file;
      string chan_file;
      string coef_file;
      int    active;
      int    leave;
      if (!$value$plusargs("gram=%s", gram_file) || !$value$plusargs("chan=%s", chan_file)
          || !$value$plusargs("coef=%s", coef_file) || !$value$plusargs("active=%h", active)
          || !$value$plusargs("leave=%h", leave)) begin
        $fatal(1, "sequencer_tb: files needs +gram +chan +coef +active +leave");
      end
      $display("sequencer_tb: files, %0d groups, active 0x%02h, leave 0x%02h, LANES %0d", groups, active, leave, LANES);
      $readmemh(gram_file, source);
      source_next = 0;
      source_end  = 16 * groups;
      run_factor(0, groups, 8'(active));
      report_pass("factor");
      $readmemh(chan_file, source);
      $readmemh(coef_file, expect_beats);
      source_next = 0;
      source_end  = 16 * groups;
      expect_next = 0;
      run_update(0, groups, 8'(leave));
      report_pass("update");
      if (beats_seen != 16 * groups) begin
        $display("FAIL %0d coefficient beats of %0d", beats_seen, 16 * groups);
        errors++;
      end
    end else begin
      $fatal(1, "sequencer_tb: unknown scenario %s", scenario);
    end

    if (errors == 0) begin
      $display("PASS sequencer_tb %s", scenario);
    end else begin
      $display("FAIL sequencer_tb %s: %0d errors", scenario, errors);
    end
    $finish;
  end

endmodule
