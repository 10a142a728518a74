// BIST status across core reset edges

`timescale 1ns / 1ps

module bist_reset_edge_tb;

  // Run clk at 115 MHz and tck at 25 MHz
  logic clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  int   errors = 0;

  always #4.348 clk = ~clk;
  always #20 tck = ~tck;

  logic core_rst_n;
  logic result_rst_n;
  logic tap_rst_n;

  reset_sync u_core_reset_sync (
    .clk         (clk),
    .rst_async_n (rst_n),
    .test_mode   (1'b0),
    .rst_sync_n  (core_rst_n)
  );

  // Clear the BIST result only while both resets are asserted
  reset_sync u_result_reset_sync (
    .clk         (clk),
    .rst_async_n (rst_n | trst_n),
    .test_mode   (1'b0),
    .rst_sync_n  (result_rst_n)
  );

  reset_sync u_tap_reset_sync (
    .clk         (tck),
    .rst_async_n (trst_n),
    .test_mode   (1'b0),
    .rst_sync_n  (tap_rst_n)
  );

  // Grant BIST as the sequencer does. The grant is a one-cycle pulse from a
  // flop that the core reset clears at once, so a reset at the start edge
  // also takes the start away.
  logic start_request = 1'b0;
  logic bist_start;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bist_start <= 1'b0;
    end else begin
      bist_start <= start_request;
    end
  end

  logic         bist_running;
  logic         bist_done;
  logic [9:0]   bist_fail;
  logic [639:0] read_data;
  logic         read_valid;

  factor_store u_dut (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .result_rst_n (result_rst_n),
    .test_mode    (1'b0),
    .read         (1'b0),
    .write        (1'b0),
    .address      (9'd0),
    .write_data   ('0),
    .read_data    (read_data),
    .read_valid   (read_valid),
    .bist_start   (bist_start),
    .bist_running (bist_running),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail)
  );

  tap_ctrl u_tap (
    .tck          (tck),
    .tap_rst_n    (tap_rst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .test_mode    (),
    .bist_request (),
    .bist_busy    (bist_running),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail)
  );

  task automatic check(bit condition, string message);
    if (!condition) begin
      errors++;
      $display("ERROR at %0t: %s", $time, message);
    end
  endtask

  // Clock one TAP cycle
  task automatic clock_tap(logic tms_value, logic tdi_value, output logic tdo_value);
    @(negedge tck);
    #1;
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
    #1;
  endtask

  task automatic step(logic tms_value);
    logic ignored;
    clock_tap(tms_value, 1'b0, ignored);
  endtask

  // Shift one register from Run-Test/Idle
  task automatic shift(bit instruction_scan, int length, logic [63:0] data_in, output logic [63:0] data_out);
    logic bit_out;
    step(1'b1);
    if (instruction_scan) begin
      step(1'b1);
    end
    step(1'b0);
    step(1'b0);
    data_out = '0;
    for (int index = 0; index < length; index++) begin
      clock_tap(index == length - 1, data_in[index], bit_out);
      data_out[index] = bit_out;
    end
    step(1'b1);
    step(1'b0);
  endtask

  // Reset the TAP alone, so that it takes the result anew, and read BIST_STATUS
  task automatic read_status(output logic [11:0] status);
    logic [63:0] shifted;

    // Pulse trst_n
    @(negedge tck);
    trst_n = 1'b0;
    repeat (2) @(negedge tck);
    trst_n = 1'b1;
    repeat (4) step(1'b1);
    step(1'b0);

    // Select BIST_STATUS
    shift(1'b1, 4, 64'h0A, shifted);

    // Let done pass the synchronizer
    repeat (6) step(1'b0);

    // Read the status
    shift(1'b0, 12, 64'h0, shifted);
    status = shifted[11:0];
  endtask

  // Record the kept flops after each edge, counted from the start edge
  localparam int RUN_EDGES = 51300;

  logic       reference_done [RUN_EDGES];
  logic [9:0] reference_fail [RUN_EDGES];

  // Request one start
  task automatic start_run();
    @(negedge clk);
    start_request = 1'b1;
    @(negedge clk);
    start_request = 1'b0;
  endtask

  // Force a fault into the last read of macro 9, unless a core reset comes first
  task automatic force_late_fault();
    wait ((u_dut.u_mbist.state == u_dut.u_mbist.FALL && u_dut.u_mbist.pair == 3'd4) || !rst_n);
    if (rst_n) begin
      force u_dut.u_sram_9.read_data[0] = 1'b0;
    end
  endtask

  // Run BIST with bit 17 of macro 3 stuck at 1, or with a fault in the last read of macro 9 only
  task automatic bist_run(bit late_fault, bit record);
    start_run();
    if (!late_fault) begin
      force u_dut.u_sram_3.read_data[17] = 1'b1;
    end
    fork
      begin
        if (late_fault) begin
          force_late_fault();
        end
      end
      begin
        for (int index = 0; index < RUN_EDGES; index++) begin
          @(posedge clk);
          #0.5;
          if (record) begin
            reference_done[index] = u_dut.u_mbist.done_q;
            reference_fail[index] = u_dut.fail_q;
          end
        end
      end
    join
    release u_dut.u_sram_3.read_data[17];
    release u_dut.u_sram_9.read_data[0];
  endtask

  // Hold the core reset, then release it
  task automatic hold_core_reset();
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (4) @(posedge clk);
  endtask

  // Name each mix
  function automatic string mix_name(int mix);
    case (mix)
      0:       return "nothing deposited";
      1:       return "done deposited";
      2:       return "fail flags deposited";
      3:       return "done and fail flags deposited";
      default: return "done deposited, false fail under compare";
    endcase
  endfunction

  // Assert rst_n 0.1 ns before the given edge, then deposit the reference
  // values on some kept flops just after it, as if their reset paths had
  // split. Called at the edge that raises bist_start, one edge before the
  // start edge.
  task automatic reset_at(int edge_index, int mix);
    logic [4:0] pairs_comparing;

    // Assert the reset
    repeat (edge_index) @(posedge clk);
    #(8.696 - 0.2);
    pairs_comparing = u_dut.compare_stage2;
    #0.1;
    rst_n = 1'b0;

    // Deposit the mix
    @(posedge clk);
    #0.3;
    if (mix == 1 || mix == 3) begin
      u_dut.u_mbist.done_q = reference_done[edge_index];
    end
    if (mix == 2 || mix == 3) begin
      u_dut.fail_q = reference_fail[edge_index];
    end

    // Set both flags of each pair under compare for mix 4, as if its
    // expected pattern had cleared before the compare.
    if (mix == 4) begin
      u_dut.u_mbist.done_q = reference_done[edge_index];
      for (int pair = 0; pair < 5; pair++) begin
        if (pairs_comparing[pair]) begin
          u_dut.fail_q[2*pair +: 2] = 2'b11;
        end
      end
    end

    hold_core_reset();
  endtask

  // Start a run and reset it at the given edge
  task automatic trial(bit late_fault, int edge_index, int mix);
    fork
      start_run();
      begin
        @(posedge bist_start);
        reset_at(edge_index, mix);
      end
      begin
        if (late_fault) begin
          force_late_fault();
        end
      end
    join
    release u_dut.u_sram_9.read_data[0];
  endtask

  initial begin
    logic [11:0] status;
    logic [11:0] run_status;
    logic [11:0] previous_status;
    int          done_edge;

    // Release both resets
    $display("bist_reset_edge_tb: reset");
    repeat (4) @(posedge tck);
    rst_n = 1'b1;
    trst_n = 1'b1;
    repeat (4) @(posedge clk);

    // Record a run with a fault in the last read of macro 9
    $display("bist_reset_edge_tb: reference run, fault in the last read of macro 9");
    bist_run(1'b1, 1'b1);
    done_edge = -1;
    for (int index = 0; index < RUN_EDGES; index++) begin
      if (done_edge < 0 && reference_done[index]) begin
        done_edge = index;
      end
    end
    read_status(run_status);
    $display("bist_reset_edge_tb: done rises at edge %0d after the start, BIST_STATUS %b", done_edge, run_status);
    check(done_edge > 3, "done never rose in the reference run");
    check(run_status == {10'b10_0000_0000, 2'b01}, "reference run did not report macro 9");

    // Reset around the done edge
    for (int offset = -3; offset <= 2 && done_edge > 3; offset++) begin
      for (int mix = 0; mix < 5; mix++) begin
        trial(1'b1, done_edge + offset, mix);
        read_status(status);
        $display("bist_reset_edge_tb: core reset before done edge %0d, %s: BIST_STATUS %b", offset, mix_name(mix), status);
        check(status == 12'h000 || status == run_status,
              $sformatf("done edge %0d, %s: BIST_STATUS %b is not the result of one run", offset, mix_name(mix), status));
      end
    end

    // Record the start after a run with macro 3 failing
    $display("bist_reset_edge_tb: reference of a start after a run with macro 3 failing");
    bist_run(1'b0, 1'b0);
    read_status(previous_status);
    check(previous_status == {10'b00_0000_1000, 2'b01}, "first run did not report macro 3");
    start_run();
    for (int index = 0; index < 8; index++) begin
      @(posedge clk);
      #0.5;
      reference_done[index] = u_dut.u_mbist.done_q;
      reference_fail[index] = u_dut.fail_q;
    end

    // Stop that run
    rst_n = 1'b0;
    hold_core_reset();

    // Reset around the start edge
    for (int offset = 0; offset <= 3; offset++) begin
      for (int mix = 0; mix < 4; mix++) begin
        bist_run(1'b0, 1'b0);
        trial(1'b0, offset, mix);
        read_status(status);
        $display("bist_reset_edge_tb: core reset before start edge %0d, %s: BIST_STATUS %b", offset, mix_name(mix), status);
        check(status == 12'h000 || status == previous_status,
              $sformatf("start edge %0d, %s: BIST_STATUS %b is not the result of one run", offset, mix_name(mix), status));
      end
    end

    if (errors == 0) begin
      $display("bist_reset_edge_tb: PASS");
      $display("1 passed, 0 failed");
    end else begin
      $display("bist_reset_edge_tb: FAIL with %0d errors", errors);
      $display("0 passed, 1 failed");
    end
    $finish;
  end

  initial begin
    #30000000;
    $display("bist_reset_edge_tb: FAIL, time-out");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
