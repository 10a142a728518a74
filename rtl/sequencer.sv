// Pass sequencer and register file

module sequencer #(
  parameter int LANES = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         reg_valid,
  input  logic         reg_write,
  input  logic [11:2]  reg_addr,
  input  logic [31:0]  reg_wdata,
  input  logic [3:0]   reg_wstrb,
  output logic [31:0]  reg_rdata,
  output logic         reg_error,

  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic [3:0]   in_index,
  input  logic         in_last,
  output logic         in_ready,
  output logic         in_flush,
  input  logic         in_frame_error,

  output logic         out_valid,
  output logic [127:0] out_data,
  output logic         out_last,
  output logic [1:0]   out_user,
  input  logic         out_ready,
  input  logic         out_pending,

  output logic         store_read,
  output logic         store_write,
  output logic [8:0]   store_address,
  output logic [639:0] store_write_data,
  input  logic [639:0] store_read_data,
  input  logic         store_read_valid,

  input  logic         bist_request,
  output logic         bist_start,
  input  logic         bist_running,
  input  logic         bist_done,
  output logic         bist_busy
);

  localparam int ROUNDS = (8 + LANES - 1) / LANES;
  localparam int TAG    = 12;

  // Result tags
  localparam logic [3:0] TAG_NONE   = 4'd0;
  localparam logic [3:0] TAG_PIVOT  = 4'd1;
  localparam logic [3:0] TAG_WORK   = 4'd2;
  localparam logic [3:0] TAG_DELETE = 4'd3;
  localparam logic [3:0] TAG_GAMMA  = 4'd4;

  // Lane operation fields
  localparam logic [1:0] MODE_ROUND14 = 2'd0;
  localparam logic [1:0] MODE_ROUND15 = 2'd1;
  localparam logic [1:0] MODE_PIVOT   = 2'd2;
  localparam logic [1:0] MODE_EXACT   = 2'd3;
  localparam logic [1:0] A_LOCAL      = 2'd0;
  localparam logic [1:0] A_INTERNAL   = 2'd1;
  localparam logic [1:0] A_EXT        = 2'd2;
  localparam logic [1:0] INIT_ZERO    = 2'd0;
  localparam logic [1:0] INIT_LOCAL   = 2'd1;
  localparam logic [1:0] INIT_EXT     = 2'd2;
  localparam logic [1:0] INIT_ONE     = 2'd3;
  localparam logic [1:0] B_BUS        = 2'd0;
  localparam logic [1:0] B_ROW        = 2'd1;
  localparam logic [1:0] B_EXT        = 2'd2;
  localparam logic [1:0] B_V          = 2'd3;
  localparam logic [1:0] WRITE_NONE   = 2'd0;
  localparam logic [1:0] WRITE_ROW    = 2'd1;
  localparam logic [1:0] WRITE_COLUMN = 2'd2;

  // Pass states
  typedef enum logic [3:0] {
    PASS_IDLE,
    FACTOR_LOAD,
    FACTOR_COMPUTE,
    FACTOR_COPY,
    FACTOR_STORE,
    UPDATE_READ,
    UPDATE_DELETE,
    UPDATE_SOLVE,
    UPDATE_CORRECT,
    UPDATE_FINISH,
    UPDATE_HANDOVER
  } pass_state_t;

  // Channel side of an update group
  typedef enum logic [1:0] {
    SIDE_IDLE,
    SIDE_DRAIN,
    SIDE_LOAD,
    SIDE_READY
  } side_state_t;

  // Index and mask functions
  function automatic logic [4:0] entry_of(input logic [2:0] row, input logic [2:0] column);
    return 5'(7 * int'(column) - int'(column) * (int'(column) - 1) / 2 + int'(row) - int'(column) - 1);
  endfunction

  function automatic logic [2:0] lowest(input logic [7:0] mask);
    logic [2:0] index;
    index = 3'd0;
    for (int line = 7; line >= 0; line--) begin
      if (mask[line]) begin
        index = 3'(line);
      end
    end
    return index;
  endfunction

  function automatic logic [2:0] highest(input logic [7:0] mask);
    logic [2:0] index;
    index = 3'd0;
    for (int line = 0; line < 8; line++) begin
      if (mask[line]) begin
        index = 3'(line);
      end
    end
    return index;
  endfunction

  function automatic logic [7:0] above(input logic [2:0] line);
    return 8'hFE << line;
  endfunction

  function automatic logic [7:0] below(input logic [2:0] line);
    return ~(8'hFF << line);
  endfunction

  function automatic logic [7:0] round_lines(input int round);
    logic [7:0] mask;
    mask = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (round * LANES + lane < 8) begin
        mask[round * LANES + lane] = 1'b1;
      end
    end
    return mask;
  endfunction

  // Clamp a z accumulator to the 16-bit entry it rounds to
  function automatic logic [16:0] round_part(input logic signed [35:0] value);
    logic signed [35:0] shifted;
    shifted = (value + 36'sd8192) >>> 14;
    if (shifted > 36'sd32767) begin
      return {1'b1, 16'h7FFF};
    end
    if (shifted < -36'sd32768) begin
      return {1'b1, 16'h8000};
    end
    return {1'b0, shifted[15:0]};
  endfunction

  //--------------------------------------------------------------------------
  // Registers
  //--------------------------------------------------------------------------

  logic        busy;
  logic        pass_update;
  logic        done;
  logic        factor_valid;
  logic [7:0]  error_bits;
  logic [7:0]  active_mask_reg;
  logic [7:0]  leave_mask_reg;
  logic [7:0]  factor_mask;
  logic [7:0]  group_first_reg;
  logic [8:0]  group_count_reg;
  logic [8:0]  group_done;
  logic [31:0] pass_cycles;
  logic [15:0] max_group_cycles;
  logic [15:0] max_pivot_cycles;
  logic        flushing;
  logic        bist_pending;
  logic        bist_granted;
  logic        bist_request_q;

  logic        write_access;
  logic        read_access;
  logic [3:0]  word_index;
  logic        mapped;
  logic [31:0] write_mask;
  logic        ctrl_write;
  logic        start_factor;
  logic        start_update;
  logic        abort_request;
  logic        start_refused;
  logic [7:0]  refuse_bits;
  logic        start_accept;
  logic        bist_blocking;
  logic        range_bad;
  logic [9:0]  range_end;
  logic [7:0]  stored_first;
  logic [7:0]  stored_last;
  logic        outside_stored;

  logic        pass_complete;
  logic        pass_abort;
  logic        pivot_error;
  logic        overflow_event;
  logic        group_finished;
  logic        group_started;

  assign word_index   = reg_addr[5:2];
  assign mapped       = (reg_addr[11:6] == '0) && (word_index <= 4'd12);
  assign write_access = reg_valid & reg_write & mapped;
  assign read_access  = reg_valid & ~reg_write;
  assign reg_error    = reg_valid & ~mapped;

  always_comb begin
    for (int byte_index = 0; byte_index < 4; byte_index++) begin
      write_mask[8*byte_index +: 8] = {8{reg_wstrb[byte_index]}};
    end
  end

  // Control register decode
  assign ctrl_write    = write_access && word_index == 4'd1;
  assign start_factor  = ctrl_write && reg_wstrb[0] && reg_wdata[0];
  assign start_update  = ctrl_write && reg_wstrb[0] && reg_wdata[1];
  assign abort_request = ctrl_write && reg_wstrb[0] && reg_wdata[2];
  assign bist_blocking = bist_pending | bist_granted | bist_running;
  assign range_end     = 10'(group_first_reg) + 10'(group_count_reg);
  assign range_bad     = (group_count_reg == '0) || (range_end > 10'd256);

  // Groups of an update outside those whose stored factors have the lines of FACTOR_MASK
  assign outside_stored = (group_first_reg < stored_first) || (range_end > 10'(stored_last) + 10'd1);

  always_comb begin
    refuse_bits = '0;
    if (start_factor && start_update) begin
      refuse_bits[7] = 1'b1;
    end else if (busy) begin
      refuse_bits[4] = 1'b1;
    end else if (bist_blocking) begin
      refuse_bits[5] = 1'b1;
    end else if (start_update && (!factor_valid || (!range_bad && outside_stored))) begin
      refuse_bits[6] = 1'b1;
    end else if (start_factor && (active_mask_reg == '0 || range_bad)) begin
      refuse_bits[7] = 1'b1;
    end else if (start_update && ((leave_mask_reg & ~factor_mask) != '0 || leave_mask_reg == factor_mask || range_bad)) begin
      refuse_bits[7] = 1'b1;
    end
  end

  assign start_refused = (start_factor | start_update) & ~abort_request & (refuse_bits != '0);
  assign start_accept  = (start_factor | start_update) & ~abort_request & (refuse_bits == '0);

  // Write the masks and the range on a clock that runs only for their writes. Registers that had a load
  // condition keep it, because test mode clocks them every cycle. Each gated register with a reset also
  // takes the clock in reset, because a simulation that starts with rst_n low has no reset edge.
  logic config_write;
  logic config_clk;

  assign config_write = write_access && (word_index == 4'd4 || word_index == 4'd5 || word_index == 4'd7 || word_index == 4'd8);

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_write || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_mask_reg <= 8'hFF;
      leave_mask_reg  <= 8'h00;
      group_first_reg <= 8'h00;
      group_count_reg <= 9'h100;
    end else begin
      if (write_access && word_index == 4'd4) begin
        active_mask_reg <= (active_mask_reg & ~write_mask[7:0]) | (reg_wdata[7:0] & write_mask[7:0]);
      end
      if (write_access && word_index == 4'd5) begin
        leave_mask_reg <= (leave_mask_reg & ~write_mask[7:0]) | (reg_wdata[7:0] & write_mask[7:0]);
      end
      if (write_access && word_index == 4'd7) begin
        group_first_reg <= (group_first_reg & ~write_mask[7:0]) | (reg_wdata[7:0] & write_mask[7:0]);
      end
      if (write_access && word_index == 4'd8) begin
        group_count_reg <= (group_count_reg & ~write_mask[8:0]) | (reg_wdata[8:0] & write_mask[8:0]);
      end
    end
  end

  // Keep sticky errors, and a bit set in the cycle of its clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_bits <= '0;
    end else begin
      error_bits <= (error_bits & ~((write_access && word_index == 4'd3) ? (reg_wdata[7:0] & write_mask[7:0]) : 8'h00))
                  | (start_refused ? refuse_bits : 8'h00)
                  | {4'b0000, pass_abort, overflow_event, pivot_error, busy & in_frame_error};
    end
  end

  // Register reads
  always_comb begin
    reg_rdata = '0;
    if (read_access) begin
      case (word_index)
        4'd0:    reg_rdata = 32'h4456_5043;
        4'd2:    reg_rdata = {26'd0, done, flushing, bist_blocking, pass_update, factor_valid, busy};
        4'd3:    reg_rdata = {24'd0, error_bits};
        4'd4:    reg_rdata = {24'd0, active_mask_reg};
        4'd5:    reg_rdata = {24'd0, leave_mask_reg};
        4'd6:    reg_rdata = {24'd0, factor_mask};
        4'd7:    reg_rdata = {24'd0, group_first_reg};
        4'd8:    reg_rdata = {23'd0, group_count_reg};
        4'd9:    reg_rdata = {23'd0, group_done};
        4'd10:   reg_rdata = pass_cycles;
        4'd11:   reg_rdata = {16'd0, max_group_cycles};
        4'd12:   reg_rdata = {16'd0, max_pivot_cycles};
        default: reg_rdata = '0;
      endcase
    end
  end

  //--------------------------------------------------------------------------
  // Pass control
  //--------------------------------------------------------------------------

  pass_state_t pass_state;
  side_state_t side_state;

  logic [7:0]  run_active;
  logic [7:0]  run_leave;
  logic [7:0]  run_final;
  logic [7:0]  run_first;
  logic [8:0]  run_count;
  logic [8:0]  group_index;
  logic [7:0]  group_number;
  logic [7:0]  run_last;
  logic        refresh_stored;
  logic        last_group;
  logic        first_group;

  logic [1:0]  store_step;
  logic [1:0]  read_step;
  logic [1:0]  write_step;
  logic        read_go;
  logic [1:0]  read_returned;
  logic        factor_compute_done;
  logic        delete_done;
  logic        del_active;
  logic        del_finished;
  logic        del_start;
  logic        solve_done;
  logic        correct_done;
  logic        copy_done;
  logic [2:0]  copy_row;
  logic        drain_done;
  logic        side_kick;
  logic        side_drain_first;
  logic        side_consume;
  logic        load_beat;
  logic        factor_load_beat;

  assign group_number = run_first + group_index[7:0];
  assign run_last     = run_first + run_count[7:0] - 8'd1;
  assign last_group   = (group_index + 9'd1 == run_count);
  assign first_group  = (group_index == 9'd0);
  assign pass_abort   = busy & (abort_request | (in_frame_error) | pivot_error);

  // A factor pass with FACTOR_MASK inside the stored groups refreshes them
  assign refresh_stored = factor_valid && run_active == factor_mask && run_first >= stored_first
                        && run_last <= stored_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy         <= 1'b0;
      pass_update  <= 1'b0;
      done         <= 1'b0;
      factor_valid <= 1'b0;
      factor_mask  <= 8'h00;
      stored_first <= 8'h00;
      stored_last  <= 8'h00;
      flushing     <= 1'b1;
    end else begin
      if (start_accept) begin
        busy        <= 1'b1;
        pass_update <= start_update;
        done        <= 1'b0;
        flushing    <= 1'b0;
      end else if (pass_abort) begin
        busy         <= 1'b0;
        factor_valid <= 1'b0;
        flushing     <= 1'b1;
      end else if (pass_complete) begin
        busy <= 1'b0;
        done <= 1'b1;
        if (pass_update) begin
          factor_mask <= run_final;
          if (run_count != 9'h100) begin
            factor_valid <= 1'b0;
          end
        end else begin
          factor_mask  <= run_active;
          factor_valid <= 1'b1;

          if (!refresh_stored) begin
            stored_first <= run_first;
            stored_last  <= run_last;
          end
        end
      end
      if (bist_start) begin
        factor_valid <= 1'b0;
      end
    end
  end

  assign in_flush = flushing;

  // Take the pass's masks and range at its start, on a clock that runs only then
  logic start_clk;

  clock_gate u_start_gate (
    .clk         (clk),
    .enable      (start_accept || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_active <= '0;
      run_leave  <= '0;
      run_final  <= '0;
      run_first  <= '0;
      run_count  <= '0;
    end else if (start_accept) begin
      run_active <= start_update ? factor_mask : active_mask_reg;
      run_leave  <= start_update ? leave_mask_reg : 8'h00;
      run_final  <= start_update ? (factor_mask & ~leave_mask_reg) : active_mask_reg;
      run_first  <= group_first_reg;
      run_count  <= group_count_reg;
    end
  end

  // Pass sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_state  <= PASS_IDLE;
      group_index <= '0;
      store_step  <= '0;
    end else if (pass_abort) begin
      pass_state <= PASS_IDLE;
    end else begin
      unique case (pass_state)
        PASS_IDLE: begin
          group_index <= '0;
          store_step  <= '0;
          if (start_accept) begin
            pass_state <= start_update ? UPDATE_READ : FACTOR_LOAD;
          end
        end
        FACTOR_LOAD: begin
          if (factor_load_beat && in_last) begin
            pass_state <= FACTOR_COMPUTE;
          end
        end
        FACTOR_COMPUTE: begin
          if (factor_compute_done) begin
            pass_state <= FACTOR_COPY;
          end
        end
        FACTOR_COPY: begin
          if (copy_done) begin
            pass_state <= FACTOR_STORE;
            store_step <= '0;
          end
        end
        FACTOR_STORE: begin
          store_step <= store_step + 2'd1;
          if (store_step == 2'd1) begin
            group_index <= group_index + 9'd1;
            pass_state  <= last_group ? PASS_IDLE : FACTOR_LOAD;
          end
        end
        UPDATE_READ: begin
          if (read_returned == 2'd2) begin
            pass_state <= UPDATE_DELETE;
          end
        end
        UPDATE_DELETE: begin
          if (del_finished && side_state == SIDE_READY) begin
            pass_state <= UPDATE_SOLVE;
          end
        end
        UPDATE_SOLVE: begin
          if (solve_done) begin
            pass_state <= UPDATE_CORRECT;
          end
        end
        UPDATE_CORRECT: begin
          if (correct_done) begin
            group_index <= group_index + 9'd1;
            if (last_group) begin
              pass_state <= UPDATE_FINISH;
            end else if (read_returned == 2'd2 || del_active || del_finished) begin
              pass_state <= UPDATE_DELETE;
            end else begin
              pass_state <= UPDATE_READ;
            end
          end
        end
        UPDATE_FINISH: begin
          if (drain_done) begin
            pass_state <= UPDATE_HANDOVER;
          end
        end
        UPDATE_HANDOVER: begin
          if (!out_pending) begin
            pass_state <= PASS_IDLE;
          end
        end
      endcase
    end
  end

  // An update pass ends once its last beat has left the port, not when it enters the output registers
  assign pass_complete = (pass_state == FACTOR_STORE && store_step == 2'd1 && last_group)
                       || (pass_state == UPDATE_HANDOVER && !out_pending);

  // Group starts and finishes
  assign group_started  = (pass_state == FACTOR_LOAD && factor_load_beat && in_index == 4'd0)
                        || (read_go && read_step == 2'd0);
  assign group_finished = (pass_state == FACTOR_STORE && store_step == 2'd1) || drain_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_done <= '0;
    end else if (start_accept) begin
      group_done <= '0;
    end else if (busy && group_finished) begin
      group_done <= group_done + 9'd1;
    end
  end

  // Store port
  logic         store_read_next;
  logic         store_write_next;
  logic [8:0]   store_address_next;

  always_comb begin
    store_read_next    = 1'b0;
    store_write_next   = 1'b0;
    store_address_next = {group_number, 1'b0};
    if (read_go && read_step < 2'd2) begin
      store_read_next    = 1'b1;
      store_address_next = {(pass_state == UPDATE_CORRECT) ? group_number + 8'd1 : group_number, read_step[0]};
    end
    if (pass_state == UPDATE_SOLVE && write_step < 2'd2) begin
      store_write_next   = 1'b1;
      store_address_next = {group_number, write_step[0]};
    end
    if (pass_state == FACTOR_STORE) begin
      store_write_next   = 1'b1;
      store_address_next = {group_number, store_step[0]};
    end
  end

  // The next group's factor is read during the corrections, when the working buffer is free
  assign read_go = (pass_state == UPDATE_READ) || (pass_state == UPDATE_CORRECT && !last_group);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_step  <= '0;
      write_step <= '0;
    end else begin
      if (pass_state == UPDATE_SOLVE || pass_state == PASS_IDLE) begin
        read_step <= '0;
      end else if (read_go && read_step != 2'd2) begin
        read_step <= read_step + 2'd1;
      end
      if (pass_state != UPDATE_SOLVE) begin
        write_step <= '0;
      end else if (write_step != 2'd2) begin
        write_step <= write_step + 2'd1;
      end
    end
  end

  logic [639:0] buffer_word0;
  logic [639:0] buffer_word1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_read  <= 1'b0;
      store_write <= 1'b0;
    end else begin
      store_read  <= store_read_next & ~pass_abort;
      store_write <= store_write_next & ~pass_abort;
    end
  end

  // The factor store stages the write data beside its macros
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_address <= '0;
    end else begin
      store_address <= store_address_next;
    end
  end

  assign store_write_data = store_address[0] ? buffer_word1 : buffer_word0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_returned <= '0;
    end else if (pass_state == UPDATE_SOLVE || pass_state == PASS_IDLE) begin
      read_returned <= '0;
    end else if (store_read_valid) begin
      read_returned <= read_returned + 2'd1;
    end
  end

  // Memory BIST grant
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_request_q <= 1'b1;
      bist_pending   <= 1'b0;
      bist_granted   <= 1'b0;
      bist_start     <= 1'b0;
    end else begin
      bist_request_q <= bist_request;
      bist_start     <= 1'b0;
      if (bist_request && !bist_request_q && !bist_blocking) begin
        bist_pending <= 1'b1;
      end
      if (bist_pending && !busy && !start_accept) begin
        bist_pending <= 1'b0;
        bist_granted <= 1'b1;
        bist_start   <= 1'b1;
      end
      if (bist_granted && (bist_running || bist_done)) begin
        bist_granted <= 1'b0;
      end
    end
  end

  // Register the busy flag, so the TAP's synchronizer sees one flop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_busy <= 1'b0;
    end else begin
      bist_busy <= bist_blocking;
    end
  end

  //--------------------------------------------------------------------------
  // Cycle counters
  //--------------------------------------------------------------------------

  logic [15:0] group_timer;
  logic        group_timer_run;
  logic [15:0] pivot_timer;
  logic        pivot_timer_run;
  logic        pivot_event;
  logic        sweep_begin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_cycles     <= '0;
      group_timer     <= '0;
      group_timer_run <= 1'b0;
      pivot_timer     <= '0;
      pivot_timer_run <= 1'b0;
    end else if (start_accept) begin
      pass_cycles     <= 32'd1;
      group_timer_run <= 1'b0;
      pivot_timer_run <= 1'b0;
    end else if (busy) begin
      if (!pass_complete) begin
        pass_cycles <= pass_cycles + 32'd1;
      end
      if (group_started) begin
        group_timer     <= 16'd1;
        group_timer_run <= 1'b1;
      end else if (group_timer != 16'hFFFF) begin
        group_timer <= group_timer + 16'd1;
      end
      if (sweep_begin) begin
        pivot_timer_run <= 1'b0;
      end else if (pivot_event) begin
        pivot_timer     <= 16'd1;
        pivot_timer_run <= 1'b1;
      end else if (pivot_timer != 16'hFFFF) begin
        pivot_timer <= pivot_timer + 16'd1;
      end
    end
  end

  // Keep the maxima on a clock that runs only at a pass start, a group start or a new pivot
  logic maximum_enable;
  logic maximum_clk;

  assign maximum_enable = start_accept || group_started || pivot_event || !rst_n;

  clock_gate u_maximum_gate (
    .clk         (clk),
    .enable      (maximum_enable),
    .test_enable (test_mode),
    .gated_clk   (maximum_clk)
  );

  always_ff @(posedge maximum_clk or negedge rst_n) begin
    if (!rst_n) begin
      max_group_cycles <= '0;
      max_pivot_cycles <= '0;
    end else if (start_accept) begin
      max_group_cycles <= '0;
      max_pivot_cycles <= '0;
    end else if (busy) begin
      if (group_started && group_timer_run && group_timer > max_group_cycles) begin
        max_group_cycles <= group_timer;
      end
      if (!sweep_begin && pivot_event && pivot_timer_run && pivot_timer > max_pivot_cycles) begin
        max_pivot_cycles <= pivot_timer;
      end
    end
  end

  //--------------------------------------------------------------------------
  // Datapath units
  //--------------------------------------------------------------------------

  // Working buffer ports
  logic              wb_clear_all;
  logic              wb_clear_line_valid;
  logic [2:0]        wb_clear_line;
  logic              wb_entry_write_valid;
  logic [4:0]        wb_entry_write_index;
  logic [31:0]       wb_entry_write_data;
  logic              wb_copy_valid;
  logic [2:0]        wb_copy_column;
  logic [7:0]        wb_copy_mask;
  logic              wb_pivot_write_valid;
  logic [2:0]        wb_pivot_write_line;
  logic [23:0]       wb_pivot_write_value;
  logic              wb_reciprocal_write_valid;
  logic [2:0]        wb_reciprocal_write_line;
  logic [23:0]       wb_reciprocal_write_value;
  logic [4:0]        wb_read_a_index;
  logic [31:0]       wb_read_a_data;
  logic [4:0]        wb_read_b_index;
  logic [31:0]       wb_read_b_data;
  logic [8*24-1:0]   wb_pivots;
  logic [8*24-1:0]   wb_reciprocals;
  logic [255:0]      row_value;

  working_buffer u_wbuf (
    .clk                    (clk),
    .test_mode              (test_mode),
    .load_valid             (store_read_valid && busy && pass_update),
    .load_word              (read_returned[0]),
    .load_data              (store_read_data),
    .word0                  (buffer_word0),
    .word1                  (buffer_word1),
    .clear_all              (wb_clear_all),
    .clear_line_valid       (wb_clear_line_valid),
    .clear_line             (wb_clear_line),
    .entry_write_valid      (wb_entry_write_valid),
    .entry_write_index      (wb_entry_write_index),
    .entry_write_data       (wb_entry_write_data),
    .column_copy_valid      (wb_copy_valid),
    .column_copy_column     (wb_copy_column),
    .column_copy_mask       (wb_copy_mask),
    .column_copy_data       (row_value),
    .pivot_write_valid      (wb_pivot_write_valid),
    .pivot_write_line       (wb_pivot_write_line),
    .pivot_write_value      (wb_pivot_write_value),
    .reciprocal_write_valid (wb_reciprocal_write_valid),
    .reciprocal_write_line  (wb_reciprocal_write_line),
    .reciprocal_write_value (wb_reciprocal_write_value),
    .read_a_index           (wb_read_a_index),
    .read_a_data            (wb_read_a_data),
    .read_b_index           (wb_read_b_index),
    .read_b_data            (wb_read_b_data),
    .pivots                 (wb_pivots),
    .reciprocals            (wb_reciprocals)
  );

  function automatic logic [23:0] pivot_of(input logic [8*24-1:0] values, input logic [2:0] line);
    return values[24*line +: 24];
  endfunction

  // Pivot unit ports
  logic               recip_request;
  logic [23:0]        recip_operand;
  logic               recip_accept;
  logic               recip_valid;
  logic [23:0]        recip_result;
  logic               column_ready;
  logic               column_start;
  logic               column_first;
  logic               column_last;
  logic signed [15:0] column_p_re;
  logic signed [15:0] column_p_im;
  logic [23:0]        column_pivot;
  logic [23:0]        column_reciprocal;
  logic [23:0]        column_alpha;
  logic [23:0]        column_q;
  logic               new_pivot_valid;
  logic [23:0]        new_pivot;
  logic               new_reciprocal_valid;
  logic [23:0]        new_reciprocal;
  logic               beta_valid;
  logic signed [15:0] beta_re;
  logic signed [15:0] beta_im;
  logic               pivot_overflow;
  logic               unit_flush;

  assign unit_flush = pass_abort;

  pivot_unit u_pivot (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_mode            (test_mode),
    .flush                (unit_flush),
    .recip_request        (recip_request),
    .recip_operand        (recip_operand),
    .recip_accept         (recip_accept),
    .recip_valid          (recip_valid),
    .recip_result         (recip_result),
    .column_ready         (column_ready),
    .column_start         (column_start),
    .column_first         (column_first),
    .column_last          (column_last),
    .p_re                 (column_p_re),
    .p_im                 (column_p_im),
    .pivot                (column_pivot),
    .pivot_reciprocal     (column_reciprocal),
    .alpha_first          (column_alpha),
    .q_first              (column_q),
    .new_pivot_valid      (new_pivot_valid),
    .new_pivot            (new_pivot),
    .new_reciprocal_valid (new_reciprocal_valid),
    .new_reciprocal       (new_reciprocal),
    .beta_valid           (beta_valid),
    .beta_re              (beta_re),
    .beta_im              (beta_im),
    .overflow             (pivot_overflow)
  );

  // Lane issue fields
  logic [LANES-1:0]        op_valid;
  logic [LANES-1:0]        op_first;
  logic [LANES-1:0]        op_last;
  logic [LANES-1:0]        op_negate;
  logic [LANES-1:0][1:0]   op_mode;
  logic [LANES-1:0][1:0]   op_slot;
  logic [LANES-1:0][1:0]   op_a_select;
  logic [LANES-1:0]        op_a_conj;
  logic [LANES-1:0][1:0]   op_init_select;
  logic [LANES-1:0]        op_internal_write;
  logic [LANES-1:0]        op_rescale;
  logic [LANES-1:0][1:0]   op_b_select;
  logic [LANES-1:0]        op_b_conj;
  logic [LANES-1:0][2:0]   op_column;
  logic [1:0][31:0]        op_ext_a;
  logic [1:0][16:0]        op_ext_b_re;
  logic [1:0][16:0]        op_ext_b_im;
  logic [1:0][35:0]        op_ext_init_re;
  logic [1:0][35:0]        op_ext_init_im;
  logic                    op_row_read;
  logic [2:0]              op_row_select;
  logic                    op_v_load;
  logic [2:0]              op_v_index;
  logic [2:0]              op_b_column;
  logic [24:0]             op_bus_b_re;
  logic [16:0]             op_bus_b_im;
  logic                    op_bus_scalar;
  logic [1:0]              op_write_kind;
  logic [2:0]              op_write_target;
  logic [TAG-1:0]          op_tag;

  logic                    load_valid;
  logic [2:0]              load_row;
  logic                    load_half;
  logic [7:0]              load_row_mask;
  logic                    load_transpose;

  logic [LANES-1:0]        result_valid;
  logic [LANES-1:0][31:0]  result;
  logic [35:0]             result_wide_re;
  logic [35:0]             result_wide_im;
  logic [LANES-1:0][23:0]  result_unsigned;
  logic [LANES-1:0]        result_small;
  logic [LANES-1:0]        result_overflow;
  logic [LANES-1:0]        rescale_overflow;
  logic [TAG-1:0]          result_tag;

  mac_lanes #(
    .LANES  (LANES),
    .ROUNDS (ROUNDS),
    .TAG    (TAG)
  ) u_lanes (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_mode           (test_mode),
    .flush               (unit_flush),
    .lane_valid          (op_valid),
    .lane_first          (op_first),
    .lane_last           (op_last),
    .lane_negate         (op_negate),
    .lane_mode           (op_mode),
    .lane_slot           (op_slot),
    .lane_a_select       (op_a_select),
    .lane_a_conj         (op_a_conj),
    .lane_init_select    (op_init_select),
    .lane_internal_write (op_internal_write),
    .lane_rescale        (op_rescale),
    .lane_b_select       (op_b_select),
    .lane_b_conj         (op_b_conj),
    .lane_column         (op_column),
    .lane_ext_a          (op_ext_a),
    .lane_ext_b_re       (op_ext_b_re),
    .lane_ext_b_im       (op_ext_b_im),
    .lane_ext_init_re    (op_ext_init_re),
    .lane_ext_init_im    (op_ext_init_im),
    .row_read            (op_row_read),
    .row_select          (op_row_select),
    .v_load              (op_v_load),
    .v_index             (op_v_index),
    .b_column            (op_b_column),
    .bus_b_re            (op_bus_b_re),
    .bus_b_im            (op_bus_b_im),
    .bus_scalar          (op_bus_scalar),
    .write_kind          (op_write_kind),
    .write_target        (op_write_target),
    .tag                 (op_tag),
    .load_valid          (load_valid),
    .load_data           (in_data),
    .load_row            (load_row),
    .load_half           (load_half),
    .load_row_mask       (load_row_mask),
    .load_transpose      (load_transpose),
    .row_value           (row_value),
    .result_valid        (result_valid),
    .result              (result),
    .result_wide_re      (result_wide_re),
    .result_wide_im      (result_wide_im),
    .result_unsigned     (result_unsigned),
    .result_small        (result_small),
    .result_overflow     (result_overflow),
    .rescale_overflow    (rescale_overflow),
    .result_tag          (result_tag)
  );

  logic [3:0] result_kind;
  logic [7:0] result_index;

  assign result_kind  = result_tag[11:8];
  assign result_index = result_tag[7:0];

  // Pivot results come from the lane that holds the diagonal line
  logic [2:0]  result_lane_line;
  logic [23:0] result_pivot;
  logic        result_pivot_small;

  assign result_lane_line   = result_index[2:0];
  assign result_pivot       = result_unsigned[int'(result_lane_line) % LANES];
  assign result_pivot_small = result_small[int'(result_lane_line) % LANES];

  //--------------------------------------------------------------------------
  // Solve buffer hazards, rows and internal slots with writes in flight
  //--------------------------------------------------------------------------

  // Entries are tracked by row and by the round that owns their column
  logic [31:0] row_pending [5];
  logic [3:0]  slot_pending [3];
  logic [31:0] issue_rows;
  logic [3:0]  issue_slots;
  logic [31:0] row_busy;
  logic [7:0]  row_any_busy;
  logic [3:0]  slot_busy;

  // Clock the pending marks only while a write is issued or still in flight. Empty stages shift in nothing
  // but zeros, so skipping those cycles changes no mark.
  logic pending_enable;
  logic pending_clk;

  assign pending_enable = (issue_rows != '0) || (issue_slots != '0) || (row_busy != '0) || (slot_busy != '0) || !rst_n;

  clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (pending_enable),
    .test_enable (test_mode),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 5; stage++) begin
        row_pending[stage] <= '0;
      end
      for (int stage = 0; stage < 3; stage++) begin
        slot_pending[stage] <= '0;
      end
    end else begin
      row_pending[0]  <= issue_rows;
      slot_pending[0] <= issue_slots;
      for (int stage = 1; stage < 5; stage++) begin
        row_pending[stage] <= row_pending[stage-1];
      end
      for (int stage = 1; stage < 3; stage++) begin
        slot_pending[stage] <= slot_pending[stage-1];
      end
    end
  end

  always_comb begin
    row_busy  = '0;
    slot_busy = '0;
    for (int stage = 0; stage < 5; stage++) begin
      row_busy = row_busy | row_pending[stage];
    end
    for (int stage = 0; stage < 3; stage++) begin
      slot_busy = slot_busy | slot_pending[stage];
    end
    for (int row = 0; row < 8; row++) begin
      row_any_busy[row] = (row_busy[4*row +: 4] != '0);
    end
  end

  function automatic logic [31:0] mark(input logic [2:0] row, input logic [1:0] round);
    return 32'(1) << (4 * int'(row) + int'(round));
  endfunction

  function automatic logic entry_busy(input logic [31:0] busy_bits, input logic [2:0] row, input logic [1:0] round);
    return busy_bits[4 * int'(row) + int'(round)];
  endfunction

  //--------------------------------------------------------------------------
  // Matrix load and coefficient drain
  //--------------------------------------------------------------------------

  logic [2:0] drain_row;
  logic       drain_half;
  logic       drain_active;
  logic       drain_read;
  logic       drain_pass_first;
  logic [7:0] coefficient_row_mask;

  assign factor_load_beat = (pass_state == FACTOR_LOAD) && in_valid;
  assign load_beat        = (side_state == SIDE_LOAD) && in_valid;

  always_comb begin
    in_ready       = busy && ((pass_state == FACTOR_LOAD) || (side_state == SIDE_LOAD));
    load_valid     = busy && (factor_load_beat || load_beat);
    load_row       = in_index[3:1];
    load_half      = in_index[0];
    load_row_mask  = pass_update ? run_final : 8'hFF;
    load_transpose = pass_update && !run_final[in_index[3:1]];
  end

  // Drain the last coefficients, then load the channel matrix
  assign side_kick        = (pass_state == UPDATE_READ && first_group && read_step == 2'd0) || (pass_state == UPDATE_CORRECT && correct_done);
  assign side_drain_first = (pass_state == UPDATE_CORRECT);
  assign side_consume     = (pass_state == UPDATE_DELETE && del_finished && side_state == SIDE_READY);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      side_state       <= SIDE_IDLE;
      drain_row        <= '0;
      drain_half       <= 1'b0;
      drain_active     <= 1'b0;
      drain_pass_first <= 1'b0;
    end else if (pass_abort || !busy) begin
      side_state   <= SIDE_IDLE;
      drain_active <= 1'b0;
    end else begin
      unique case (side_state)
        SIDE_IDLE: begin
          if (side_kick) begin
            drain_row  <= '0;
            drain_half <= 1'b0;
            if (side_drain_first) begin
              side_state   <= SIDE_DRAIN;
              drain_active <= 1'b1;
            end else begin
              side_state       <= SIDE_LOAD;
              drain_pass_first <= 1'b1;
            end
          end
        end
        SIDE_DRAIN: begin
          if (out_valid && out_ready) begin
            if (!drain_half) begin
              drain_half <= 1'b1;
            end else begin
              drain_half       <= 1'b0;
              drain_row        <= drain_row + 3'd1;
              if (drain_row == 3'd7) begin
                drain_active     <= 1'b0;
                drain_pass_first <= 1'b0;
                side_state       <= (pass_state == UPDATE_FINISH) ? SIDE_IDLE : SIDE_LOAD;
              end
            end
          end
        end
        SIDE_LOAD: begin
          if (load_beat && in_last) begin
            side_state <= SIDE_READY;
          end
        end
        SIDE_READY: begin
          if (side_consume) begin
            side_state <= SIDE_IDLE;
          end
        end
      endcase
    end
  end

  // The first row is read once the last corrections to rows 0 to 2 have landed. Each later row is read as the
  // previous one's second half leaves, at least five cycles after the last correction, so it has landed too.
  logic drain_started;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_started <= 1'b0;
    end else begin
      drain_started <= (side_state == SIDE_DRAIN) && (drain_started || drain_read);
    end
  end

  assign drain_read = (side_state == SIDE_DRAIN) && (drain_started ? (out_ready && drain_half && drain_row != 3'd7) : (row_any_busy[2:0] == '0));
  assign drain_done = (side_state == SIDE_DRAIN) && drain_started && out_ready && drain_half && drain_row == 3'd7;

  assign coefficient_row_mask = run_final;
  assign out_valid            = (side_state == SIDE_DRAIN) && drain_started;
  assign out_last             = drain_half && drain_row == 3'd7;
  assign out_user             = {drain_pass_first && drain_row == 3'd0 && !drain_half, drain_row == 3'd0 && !drain_half};

  always_comb begin
    for (int quarter = 0; quarter < 4; quarter++) begin
      if (run_final[drain_row] && run_final[{drain_half, 2'(quarter)}]) begin
        out_data[32*quarter +: 32] = row_value[32*{drain_half, 2'(quarter)} +: 32];
      end else begin
        out_data[32*quarter +: 32] = '0;
      end
    end
  end

  //--------------------------------------------------------------------------
  // Factor schedule
  //--------------------------------------------------------------------------

  typedef enum logic [1:0] {
    FAC_COLUMN,
    FAC_TERM,
    FAC_DRAIN
  } factor_phase_t;

  factor_phase_t fac_phase;
  logic [2:0]  fac_column;
  logic [2:0]  fac_term;
  logic        fac_term_init;
  logic [1:0]  fac_round;
  logic        fac_issue;
  logic [2:0]  fac_prev;
  logic        fac_has_prev;
  logic [7:0]  fac_rows;
  logic [7:0]  fac_round_rows;
  logic        fac_last_term;
  logic        fac_last_round;
  logic [1:0]  fac_next_round;
  logic [1:0]  fac_first_round;
  logic        fac_stall;
  logic [7:0]  fac_done_columns;
  logic        fac_scale_pending;
  logic        fac_scale_ready;
  logic [2:0]  fac_scale_column;
  logic [23:0] fac_scale_value;
  logic [1:0]  fac_scale_round;
  logic [7:0]  fac_scale_rows;
  logic        fac_scale_issue;
  logic        fac_scale_last_round;
  logic [1:0]  fac_scale_next_round;
  logic [7:0]  fac_scaled;
  logic        fac_recip_wait;
  logic [2:0]  fac_recip_column;
  logic        fac_all_issued;
  logic        fac_last_column;
  logic [2:0]  fac_last_active;

  assign fac_last_active = highest(run_active);
  assign fac_last_column = (fac_column == fac_last_active);
  assign fac_has_prev    = (run_active & below(fac_column)) != '0;
  assign fac_prev        = highest(run_active & below(fac_column));
  assign fac_rows        = run_active & ~below(fac_column);

  // Rounds of the current column that hold rows at or below the diagonal
  function automatic logic [1:0] next_round(input logic [7:0] rows, input logic [1:0] after, input logic inclusive);
    logic [1:0] found;
    logic       hit;
    found = after;
    hit   = 1'b0;
    for (int round = ROUNDS - 1; round >= 0; round--) begin
      if ((inclusive ? (round >= int'(after)) : (round > int'(after))) && (rows & round_lines(round)) != '0) begin
        found = 2'(round);
        hit   = 1'b1;
      end
    end
    return found;
  endfunction

  function automatic logic more_rounds(input logic [7:0] rows, input logic [1:0] after);
    logic hit;
    hit = 1'b0;
    for (int round = 0; round < ROUNDS; round++) begin
      if (round > int'(after) && (rows & round_lines(round)) != '0) begin
        hit = 1'b1;
      end
    end
    return hit;
  endfunction

  assign fac_first_round = next_round(fac_rows, 2'd0, 1'b1);
  assign fac_next_round  = next_round(fac_rows, fac_round, 1'b0);
  assign fac_last_round  = !more_rounds(fac_rows, fac_round);
  assign fac_round_rows  = fac_rows & round_lines(int'(fac_round));

  // The final term of a column is the previous active line, whose l values wait in the lanes
  assign fac_last_term = fac_term_init ? !fac_has_prev : (fac_term == fac_prev);

  assign fac_scale_rows       = run_active & above(fac_scale_column) & round_lines(int'(fac_scale_round));
  assign fac_scale_next_round = next_round(run_active & above(fac_scale_column), fac_scale_round, 1'b0);
  assign fac_scale_last_round = !more_rounds(run_active & above(fac_scale_column), fac_scale_round);

  logic fac_operation;
  logic fac_row_read;
  logic fac_needs_slot;

  assign fac_row_read  = fac_term_init || !fac_last_term;
  assign fac_operation = (pass_state == FACTOR_COMPUTE) && (fac_phase == FAC_COLUMN || fac_phase == FAC_TERM);

  // Hold a term for rows being written, slots with results in flight and the scale of the previous column
  always_comb begin
    fac_stall = 1'b0;
    if (fac_term_init && fac_round == fac_first_round && row_any_busy[fac_column]) begin
      fac_stall = 1'b1;
    end
    if (fac_row_read && entry_busy(row_busy, fac_term_init ? fac_column : fac_term, fac_round)) begin
      fac_stall = 1'b1;
    end
    if (!fac_term_init && fac_last_term && (!fac_scaled[fac_prev] || slot_busy[fac_round])) begin
      fac_stall = 1'b1;
    end
  end

  assign fac_scale_issue = (pass_state == FACTOR_COMPUTE) && fac_scale_ready;
  assign fac_issue       = fac_operation && !fac_stall && !fac_scale_issue;
  assign fac_all_issued  = (fac_phase == FAC_DRAIN);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fac_phase     <= FAC_COLUMN;
      fac_column    <= '0;
      fac_term      <= '0;
      fac_term_init <= 1'b1;
      fac_round     <= '0;
    end else if (pass_state != FACTOR_COMPUTE) begin
      fac_phase     <= FAC_COLUMN;
      fac_column    <= lowest(run_active);
      fac_term_init <= 1'b1;
      fac_term      <= '0;
      fac_round     <= next_round(run_active & ~below(lowest(run_active)), 2'd0, 1'b1);
    end else if (fac_issue) begin
      if (!fac_last_round) begin
        fac_round <= fac_next_round;
      end else begin
        fac_round <= fac_first_round;
        if (fac_last_term) begin
          if (fac_last_column) begin
            fac_phase <= FAC_DRAIN;
          end else begin
            fac_column    <= lowest(run_active & above(fac_column));
            fac_term_init <= 1'b1;
            fac_round     <= next_round(run_active & ~below(lowest(run_active & above(fac_column))), 2'd0, 1'b1);
          end
        end else if (fac_term_init) begin
          fac_term_init <= 1'b0;
          fac_term      <= lowest(run_active);
          fac_phase     <= FAC_TERM;
        end else begin
          fac_term <= lowest(run_active & above(fac_term));
        end
      end
    end
  end

  // Scale of a finished column once its reciprocal is back
  logic fac_pivot_result;

  assign fac_pivot_result = (pass_state == FACTOR_COMPUTE) && (result_kind == TAG_PIVOT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fac_scale_pending <= 1'b0;
      fac_scale_ready   <= 1'b0;
      fac_scaled        <= '0;
      fac_recip_wait    <= 1'b0;
      fac_done_columns  <= '0;
    end else if (pass_state != FACTOR_COMPUTE) begin
      fac_scale_pending <= 1'b0;
      fac_scale_ready   <= 1'b0;
      fac_scaled        <= '0;
      fac_recip_wait    <= 1'b0;
      fac_done_columns  <= '0;
    end else begin
      if (fac_pivot_result) begin
        fac_recip_wait   <= 1'b1;
        fac_recip_column <= result_index[2:0];
      end
      if (recip_valid && fac_recip_wait) begin
        fac_recip_wait                     <= 1'b0;
        fac_done_columns[fac_recip_column] <= 1'b1;
        if ((run_active & above(fac_recip_column)) != '0) begin
          fac_scale_ready <= 1'b1;
          fac_scale_round <= next_round(run_active & above(fac_recip_column), 2'd0, 1'b1);
        end else begin
          fac_scaled[fac_recip_column] <= 1'b1;
        end
      end
      if (fac_scale_issue) begin
        if (fac_scale_last_round) begin
          fac_scale_ready              <= 1'b0;
          fac_scaled[fac_scale_column] <= 1'b1;
        end else begin
          fac_scale_round <= fac_scale_next_round;
        end
      end
    end
  end

  // Take the scale factor on a clock that runs only when a column's reciprocal arrives with rows to scale
  logic fac_scale_take;
  logic fac_scale_clk;

  assign fac_scale_take = (pass_state == FACTOR_COMPUTE) && recip_valid && fac_recip_wait && (run_active & above(fac_recip_column)) != '0;

  clock_gate u_fac_scale_gate (
    .clk         (clk),
    .enable      (fac_scale_take),
    .test_enable (test_mode),
    .gated_clk   (fac_scale_clk)
  );

  always_ff @(posedge fac_scale_clk) begin
    if (fac_scale_take) begin
      fac_scale_column <= fac_recip_column;
      fac_scale_value  <= recip_result;
    end
  end

  assign factor_compute_done = (pass_state == FACTOR_COMPUTE) && fac_all_issued && fac_done_columns[fac_last_active]
                             && !fac_scale_ready && (row_any_busy == '0);

  // Copy the finished L from the solve buffer, one column a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_row <= '0;
    end else if (pass_state != FACTOR_COPY) begin
      copy_row <= '0;
    end else if (copy_row != 3'd7) begin
      copy_row <= copy_row + 3'd1;
    end
  end

  assign copy_done = (pass_state == FACTOR_COPY) && copy_row == 3'd7;

  //--------------------------------------------------------------------------
  // Deletion schedule
  //--------------------------------------------------------------------------

  typedef enum logic [1:0] {
    DEL_NEXT,
    DEL_RUN,
    DEL_CLEAR,
    DEL_DONE
  } delete_phase_t;

  delete_phase_t del_phase;
  logic [7:0]  del_mask;
  logic [7:0]  del_left;
  logic [2:0]  del_line;
  logic [2:0]  del_list [8];
  logic [3:0]  del_count;
  logic [2:0]  del_zc [8];
  logic [2:0]  del_lc [8];
  logic [7:0]  del_zvalid;
  logic [7:0]  del_zbusy;
  logic [1:0]  del_fifo_count [8];
  // At most seven lines lie above a deleted one. Row 1 takes its only rounded value straight from z, and
  // row 2 queues at most one, so the queue starts at row 2 and its second entry at row 3.
  logic [31:0] del_fifo0 [2:6];
  logic [31:0] del_fifo1 [3:6];
  logic signed [35:0] del_z_re [7];
  logic signed [35:0] del_z_im [7];
  logic [31:0] del_p [7];
  logic [7:0]  del_p_valid;
  logic [31:0] del_beta [7];
  logic [7:0]  del_beta_valid;
  logic [3:0]  del_started;
  logic [3:0]  del_pivots;
  logic [3:0]  del_reciprocals;
  logic [3:0]  del_betas;
  logic [3:0]  del_inits;
  logic [3:0]  del_l_flight;
  logic [7:0]  del_rows;
  logic [7:0]  del_l_done;

  // Lines above the deleted one, in ascending order
  logic [2:0]  list_next [8];
  logic [3:0]  list_count;
  logic [7:0]  list_lines;

  assign list_lines = del_mask & above(highest(del_left));

  always_comb begin
    list_count = '0;
    for (int index = 0; index < 8; index++) begin
      list_next[index] = '0;
    end
    for (int line = 0; line < 8; line++) begin
      if (list_lines[line]) begin
        list_next[list_count[2:0]] = 3'(line);
        list_count                 = list_count + 4'd1;
      end
    end
  end

  // Take the lowest row that can absorb its next column
  logic [7:0] z_eligible;
  logic [7:0] l_eligible;
  logic       z_pick_valid;
  logic [2:0] z_pick;
  logic       l_pick_valid;
  logic [2:0] l_pick;
  logic       init_issue;

  always_comb begin
    for (int row = 0; row < 8; row++) begin
      z_eligible[row] = del_rows[row] && del_zvalid[row] && !del_zbusy[row] && (del_zc[row] < 3'(row))
                      && del_p_valid[del_zc[row]] && ((del_zc[row] == del_lc[row]) || (del_fifo_count[row] < 2'd2));
    end
  end

  assign z_pick_valid = (del_phase == DEL_RUN) && (z_eligible != '0);
  assign z_pick       = lowest(z_eligible);
  assign init_issue   = (del_phase == DEL_RUN) && (del_inits < del_count);

  always_comb begin
    for (int row = 0; row < 8; row++) begin
      l_eligible[row] = del_rows[row] && (del_lc[row] < 3'(row)) && del_beta_valid[del_lc[row]] && (del_zc[row] > del_lc[row])
                      && ((del_zc[row] != del_lc[row] + 3'd1) || !del_zbusy[row])
                      && !(z_pick_valid && z_pick == 3'(row));
    end
  end

  assign l_pick_valid = (del_phase == DEL_RUN) && !init_issue && (l_eligible != '0);
  assign l_pick       = lowest(l_eligible);

  // Rounded accumulators for the snapshot, the direct l update and the next p
  logic [16:0] z_round_re;
  logic [16:0] z_round_im;
  logic [16:0] l_round_re;
  logic [16:0] l_round_im;
  logic [16:0] p_round_re;
  logic [16:0] p_round_im;
  logic [31:0] l_zr;
  logic        l_from_fifo;
  logic [2:0]  start_row;
  logic        start_issue;

  assign z_round_re  = round_part(del_z_re[z_pick]);
  assign z_round_im  = round_part(del_z_im[z_pick]);
  assign l_round_re  = round_part(del_z_re[l_pick]);
  assign l_round_im  = round_part(del_z_im[l_pick]);
  assign l_from_fifo = (del_zc[l_pick] != del_lc[l_pick] + 3'd1);
  assign l_zr        = l_from_fifo ? del_fifo0[l_pick] : {l_round_im[15:0], l_round_re[15:0]};

  assign start_row   = del_started[2:0];
  assign p_round_re  = round_part(del_z_re[start_row]);
  assign p_round_im  = round_part(del_z_im[start_row]);
  assign start_issue = (del_phase == DEL_RUN) && (del_started < del_count) && column_ready && del_zvalid[start_row]
                     && !del_zbusy[start_row] && (del_zc[start_row] == start_row);

  always_comb begin
    column_start      = start_issue;
    column_first      = (del_started == 4'd0);
    column_last       = (del_started + 4'd1 == del_count);
    column_p_re       = p_round_re[15:0];
    column_p_im       = p_round_im[15:0];
    column_pivot      = pivot_of(wb_pivots, del_list[start_row]);
    column_reciprocal = pivot_of(wb_reciprocals, del_list[start_row]);
    column_alpha      = pivot_of(wb_pivots, del_line);
    column_q          = pivot_of(wb_reciprocals, del_line);
  end

  logic del_sweep_done;

  // The next group's deletions start as soon as its factor is in, also during the corrections
  assign del_start = !del_active && !del_finished && read_returned == 2'd2
                   && (pass_state == UPDATE_READ || pass_state == UPDATE_DELETE || (pass_state == UPDATE_CORRECT && !last_group));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      del_active   <= 1'b0;
      del_finished <= 1'b0;
    end else if (!busy || pass_abort) begin
      del_active   <= 1'b0;
      del_finished <= 1'b0;
    end else begin
      if (del_start) begin
        del_active <= 1'b1;
      end else if (delete_done) begin
        del_active   <= 1'b0;
        del_finished <= 1'b1;
      end
      if (pass_state == UPDATE_SOLVE) begin
        del_finished <= 1'b0;
      end
    end
  end

  // The last column's beta updates no entry, so the sweep ends without it and the beta is dropped when it comes
  logic del_late;
  logic del_beta_take;

  assign del_sweep_done = (del_phase == DEL_RUN) && (del_reciprocals == del_count) && (del_betas + 4'd1 >= del_count)
                        && ((del_l_done | ~del_rows) == 8'hFF) && (del_l_flight == 4'd0);
  assign del_beta_take  = beta_valid && !del_late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      del_late <= 1'b0;
    end else if (!busy) begin
      del_late <= 1'b0;
    end else if (del_sweep_done) begin
      del_late <= (del_count != 4'd0) && (del_betas + 4'(del_beta_take) < del_count);
    end else if (beta_valid) begin
      del_late <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      del_phase <= DEL_NEXT;
    end else if (!del_active) begin
      del_phase <= DEL_NEXT;
      del_mask  <= run_active;
      del_left  <= run_leave;
    end else begin
      case (del_phase)
        DEL_NEXT: begin
          if (del_left == '0) begin
            del_phase <= DEL_DONE;
          end else begin
            del_phase <= DEL_RUN;
          end
        end
        DEL_RUN: begin
          if (del_sweep_done) begin
            del_phase <= DEL_CLEAR;
          end
        end
        DEL_CLEAR: begin
          del_mask[del_line] <= 1'b0;
          del_left[del_line] <= 1'b0;
          del_phase          <= DEL_NEXT;
        end
        default: begin
          del_phase <= DEL_DONE;
        end
      endcase
    end
  end

  // Take the next deleted line and the lines above it on a clock that runs only as its sweep begins
  logic del_list_take;
  logic del_list_clk;

  assign del_list_take = del_active && (del_phase == DEL_NEXT) && (del_left != '0);

  clock_gate u_del_list_gate (
    .clk         (clk),
    .enable      (del_list_take),
    .test_enable (test_mode),
    .gated_clk   (del_list_clk)
  );

  always_ff @(posedge del_list_clk) begin
    if (del_list_take) begin
      del_line  <= highest(del_left);
      del_count <= list_count;
      for (int index = 0; index < 8; index++) begin
        del_list[index] <= list_next[index];
      end
    end
  end

  assign delete_done = del_active && (del_phase == DEL_DONE);
  assign sweep_begin = (del_active && (del_phase == DEL_NEXT))
                     || ((pass_state == FACTOR_LOAD) && factor_load_beat && in_index == 4'd0);

  always_comb begin
    for (int row = 0; row < 8; row++) begin
      del_rows[row]   = (4'(row) < del_count);
      del_l_done[row] = (del_lc[row] == 3'(row));
    end
  end

  // Row state of the sweep
  logic z_result;
  logic l_result;

  assign z_result = del_active && (result_kind == TAG_DELETE) && result_valid[0];
  assign l_result = del_active && (result_kind == TAG_DELETE) && result_valid[1];

  // Clock the row state only in the sweep's run and clear phases. It changes only while a sweep runs, and
  // the cycle after its last run cycle is always in one of them, so the state is clear in every other phase.
  logic del_state_enable;
  logic del_state_clk;

  assign del_state_enable = (del_phase == DEL_RUN) || (del_phase == DEL_CLEAR) || !rst_n;

  clock_gate u_del_state_gate (
    .clk         (clk),
    .enable      (del_state_enable),
    .test_enable (test_mode),
    .gated_clk   (del_state_clk)
  );

  always_ff @(posedge del_state_clk or negedge rst_n) begin
    if (!rst_n) begin
      del_zvalid      <= '0;
      del_zbusy       <= '0;
      del_p_valid     <= '0;
      del_beta_valid  <= '0;
      del_started     <= '0;
      del_pivots      <= '0;
      del_reciprocals <= '0;
      del_betas       <= '0;
      del_inits       <= '0;
      del_l_flight    <= '0;
      for (int row = 0; row < 8; row++) begin
        del_zc[row]         <= '0;
        del_lc[row]         <= '0;
        del_fifo_count[row] <= '0;
      end
    end else if (!del_active || del_phase != DEL_RUN) begin
      del_zvalid      <= '0;
      del_zbusy       <= '0;
      del_p_valid     <= '0;
      del_beta_valid  <= '0;
      del_started     <= '0;
      del_pivots      <= '0;
      del_reciprocals <= '0;
      del_betas       <= '0;
      del_inits       <= '0;
      del_l_flight    <= '0;
      for (int row = 0; row < 8; row++) begin
        del_zc[row]         <= '0;
        del_lc[row]         <= '0;
        del_fifo_count[row] <= '0;
      end
    end else begin
      // Load the accumulators from the deleted column
      if (init_issue) begin
        del_zvalid[del_inits[2:0]] <= 1'b1;
        del_inits                  <= del_inits + 4'd1;
      end

      // Absorb a column, keeping the previous rounded value while its l update waits
      if (z_pick_valid) begin
        del_zbusy[z_pick] <= 1'b1;
        del_zc[z_pick]    <= del_zc[z_pick] + 3'd1;
      end
      if (z_result) begin
        del_zbusy[result_index[7:5]] <= 1'b0;
      end

      // Update l, taking the rounded value from the queue or the accumulator
      if (l_pick_valid) begin
        del_lc[l_pick] <= del_lc[l_pick] + 3'd1;
      end
      for (int row = 0; row < 8; row++) begin
        logic push;
        logic pop;
        push = z_pick_valid && z_pick == 3'(row) && del_zc[row] != del_lc[row];
        pop  = l_pick_valid && l_pick == 3'(row) && l_from_fifo;
        if (push && !pop) begin
          del_fifo_count[row] <= del_fifo_count[row] + 2'd1;
        end else if (pop && !push) begin
          del_fifo_count[row] <= del_fifo_count[row] - 2'd1;
        end
      end
      if (l_pick_valid && !l_result) begin
        del_l_flight <= del_l_flight + 4'd1;
      end else if (!l_pick_valid && l_result) begin
        del_l_flight <= del_l_flight - 4'd1;
      end

      // Column starts and the pivot unit's results, in column order
      if (start_issue) begin
        del_p_valid[start_row] <= 1'b1;
        del_started            <= del_started + 4'd1;
      end
      if (new_pivot_valid) begin
        del_pivots <= del_pivots + 4'd1;
      end
      if (new_reciprocal_valid) begin
        del_reciprocals <= del_reciprocals + 4'd1;
      end
      if (del_beta_take) begin
        del_beta_valid[del_betas[2:0]] <= 1'b1;
        del_betas                      <= del_betas + 4'd1;
      end
    end
  end

  // Row arrays of the sweep, each entry on a clock gated by its own write
  logic        del_run;
  logic [31:0] z_rounded;

  assign del_run   = del_active && del_phase == DEL_RUN;
  assign z_rounded = {z_round_im[15:0], z_round_re[15:0]};

  for (genvar row = 0; row < 7; row++) begin : g_del_row
    logic z_load;
    logic z_take;
    logic p_take;
    logic beta_take;
    logic z_clk;
    logic p_clk;
    logic beta_clk;
    logic signed [35:0] z_re_q;
    logic signed [35:0] z_im_q;
    logic [31:0] p_q;
    logic [31:0] beta_q;

    // Load the accumulator from the deleted column, then from lane 0
    assign z_load    = init_issue && del_inits[2:0] == 3'(row);
    assign z_take    = z_result && result_index[7:5] == 3'(row);
    assign p_take    = del_run && start_issue && start_row == 3'(row);
    assign beta_take = del_run && del_beta_take && del_betas[2:0] == 3'(row);

    clock_gate u_z_gate (
      .clk         (clk),
      .enable      (z_load || z_take),
      .test_enable (test_mode),
      .gated_clk   (z_clk)
    );

    clock_gate u_p_gate (
      .clk         (clk),
      .enable      (p_take),
      .test_enable (test_mode),
      .gated_clk   (p_clk)
    );

    clock_gate u_beta_gate (
      .clk         (clk),
      .enable      (beta_take),
      .test_enable (test_mode),
      .gated_clk   (beta_clk)
    );

    always_ff @(posedge z_clk) begin
      z_re_q <= z_take ? result_wide_re : 36'(signed'(wb_read_b_data[15:0])) <<< 14;
      z_im_q <= z_take ? result_wide_im : 36'(signed'(wb_read_b_data[31:16])) <<< 14;
    end

    always_ff @(posedge p_clk) begin
      p_q <= {p_round_im[15:0], p_round_re[15:0]};
    end

    always_ff @(posedge beta_clk) begin
      beta_q <= {beta_im, beta_re};
    end

    // Keep each row in its own registers, since every row has a clock gate of its own
    assign del_z_re[row] = z_re_q;
    assign del_z_im[row] = z_im_q;
    assign del_p[row]    = p_q;
    assign del_beta[row] = beta_q;
  end

  // Queue of rounded values waiting for their l update
  for (genvar row = 2; row < 7; row++) begin : g_del_queue
    logic push;
    logic pop;
    logic first_clk;
    logic [31:0] first_q;

    assign push = del_run && z_pick_valid && z_pick == 3'(row) && del_zc[row] != del_lc[row];
    assign pop  = del_run && l_pick_valid && l_pick == 3'(row) && l_from_fifo;

    // Row 2 holds one entry, so its pop leaves nothing to move
    clock_gate u_first_gate (
      .clk         (clk),
      .enable      ((push && del_fifo_count[row] == 2'd0) || (pop && row >= 3)),
      .test_enable (test_mode),
      .gated_clk   (first_clk)
    );

    // A pop moves the second entry forward, and wins over a push into an empty queue
    if (row >= 3) begin : g_second
      logic second_clk;

      clock_gate u_second_gate (
        .clk         (clk),
        .enable      (push && del_fifo_count[row] != 2'd0),
        .test_enable (test_mode),
        .gated_clk   (second_clk)
      );

      logic [31:0] second_q;

      always_ff @(posedge first_clk) begin
        first_q <= pop ? del_fifo1[row] : z_rounded;
      end

      always_ff @(posedge second_clk) begin
        second_q <= z_rounded;
      end

      assign del_fifo1[row] = second_q;
    end else begin : g_single
      always_ff @(posedge first_clk) begin
        first_q <= z_rounded;
      end
    end

    assign del_fifo0[row] = first_q;
  end

  //--------------------------------------------------------------------------
  // Solve schedule
  //--------------------------------------------------------------------------

  typedef enum logic [1:0] {
    SOLVE_FORWARD,
    SOLVE_BACK,
    SOLVE_END
  } solve_phase_t;

  solve_phase_t sol_phase;
  logic [2:0]  sol_row;
  logic [2:0]  sol_term;
  logic        sol_term_init;
  logic [1:0]  sol_round;
  logic        sol_last_term;
  logic        sol_last_round;
  logic        sol_last_row;
  logic        sol_stall;
  logic        sol_issue;
  logic [2:0]  sol_read_row;
  logic [7:0]  sol_terms;

  assign sol_terms      = (sol_phase == SOLVE_BACK) ? (run_final & above(sol_row)) : (run_final & below(sol_row));
  assign sol_last_round = (sol_round == 2'(ROUNDS - 1));
  assign sol_last_term  = sol_term_init ? (sol_terms == '0)
                        : (sol_phase == SOLVE_BACK) ? (sol_term == lowest(sol_terms)) : (sol_term == highest(sol_terms));
  assign sol_last_row   = (sol_phase == SOLVE_BACK) ? (sol_row == lowest(run_final)) : (sol_row == highest(run_final));
  assign sol_read_row   = sol_term_init ? sol_row : sol_term;
  assign sol_stall      = entry_busy(row_busy, sol_read_row, sol_round);
  assign sol_issue      = (pass_state == UPDATE_SOLVE) && (sol_phase != SOLVE_END) && !sol_stall;
  assign solve_done     = (pass_state == UPDATE_SOLVE) && (sol_phase == SOLVE_END);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sol_phase     <= SOLVE_FORWARD;
      sol_row       <= '0;
      sol_term      <= '0;
      sol_term_init <= 1'b1;
      sol_round     <= '0;
    end else if (pass_state != UPDATE_SOLVE) begin
      sol_phase     <= SOLVE_FORWARD;
      sol_row       <= lowest(run_final);
      sol_term      <= '0;
      sol_term_init <= 1'b1;
      sol_round     <= '0;
    end else if (sol_issue) begin
      if (!sol_last_round) begin
        sol_round <= sol_round + 2'd1;
      end else begin
        sol_round <= '0;
        if (!sol_last_term) begin
          sol_term_init <= 1'b0;
          if (sol_phase == SOLVE_BACK) begin
            sol_term <= sol_term_init ? highest(sol_terms) : highest(sol_terms & below(sol_term));
          end else begin
            sol_term <= sol_term_init ? lowest(sol_terms) : lowest(sol_terms & above(sol_term));
          end
        end else begin
          sol_term_init <= 1'b1;
          if (!sol_last_row) begin
            sol_row <= (sol_phase == SOLVE_BACK) ? highest(run_final & below(sol_row)) : lowest(run_final & above(sol_row));
          end else if (sol_phase == SOLVE_FORWARD) begin
            sol_phase <= SOLVE_BACK;
            sol_row   <= highest(run_final);
          end else begin
            sol_phase <= SOLVE_END;
          end
        end
      end
    end
  end

  //--------------------------------------------------------------------------
  // Idle receiver corrections
  //--------------------------------------------------------------------------

  typedef enum logic [3:0] {
    COR_NEXT,
    COR_VLOAD,
    COR_GAMMA,
    COR_DOT,
    COR_WAIT,
    COR_SCALE,
    COR_UPDATE,
    COR_DONE
  } correct_phase_t;

  correct_phase_t cor_phase;
  logic [7:0]  cor_dropped;
  logic [2:0]  cor_receiver;
  logic [2:0]  cor_term;
  logic [1:0]  cor_round;
  logic        cor_last_round;
  logic        cor_last_term;
  logic        cor_stall;
  logic        cor_issue;
  logic        cor_gamma_wait;
  logic        cor_recip_pending;
  logic [23:0] cor_gamma;
  logic        cor_recip_wait;
  logic        cor_ig_ready;
  logic [23:0] cor_ig;
  logic [7:0]  cor_idle;

  logic [1:0]  cor_receiver_round;
  logic [1:0]  cor_first_other;
  logic [1:0]  cor_next_other;
  logic        cor_last_other;

  assign cor_idle           = ~run_final & ~cor_dropped;
  assign cor_last_round     = (cor_round == 2'(ROUNDS - 1));
  assign cor_last_term      = (cor_term == highest(run_final));
  assign cor_receiver_round = 2'(int'(cor_receiver) / LANES);
  assign cor_first_other    = (cor_receiver_round == 2'd0) ? 2'd1 : 2'd0;
  assign cor_next_other     = (cor_round + 2'd1 == cor_receiver_round) ? cor_round + 2'd2 : cor_round + 2'd1;
  assign cor_last_other     = (cor_receiver_round == 2'(ROUNDS - 1)) ? (cor_round == 2'(ROUNDS - 2)) : cor_last_round;

  always_comb begin
    cor_stall = 1'b0;
    case (cor_phase)
      COR_GAMMA:  cor_stall = entry_busy(row_busy, cor_term, cor_round);
      COR_DOT:    cor_stall = entry_busy(row_busy, cor_term, cor_round);
      COR_SCALE:  cor_stall = !cor_ig_ready || slot_busy[cor_round];
      COR_UPDATE: cor_stall = entry_busy(row_busy, cor_term, cor_round) || slot_busy[cor_round];
      default:    cor_stall = 1'b0;
    endcase
  end

  assign cor_issue    = (pass_state == UPDATE_CORRECT) && (cor_phase == COR_VLOAD || cor_phase == COR_GAMMA || cor_phase == COR_DOT
                      || cor_phase == COR_SCALE || cor_phase == COR_UPDATE) && !cor_stall && !z_pick_valid && !l_pick_valid;
  assign correct_done = (pass_state == UPDATE_CORRECT) && (cor_phase == COR_DONE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cor_phase      <= COR_NEXT;
      cor_dropped    <= '0;
      cor_receiver   <= '0;
      cor_term       <= '0;
      cor_round      <= '0;
      cor_gamma_wait    <= 1'b0;
      cor_recip_pending <= 1'b0;
      cor_recip_wait    <= 1'b0;
      cor_ig_ready      <= 1'b0;
    end else if (pass_state != UPDATE_CORRECT) begin
      cor_phase         <= COR_NEXT;
      cor_dropped       <= '0;
      cor_gamma_wait    <= 1'b0;
      cor_recip_pending <= 1'b0;
      cor_recip_wait    <= 1'b0;
      cor_ig_ready      <= 1'b0;
    end else begin
      case (cor_phase)
        COR_NEXT: begin
          cor_term     <= lowest(run_final);
          cor_round    <= '0;
          cor_ig_ready <= 1'b0;
          if (cor_idle == '0) begin
            cor_phase <= COR_DONE;
          end else begin
            cor_receiver <= lowest(cor_idle);
            cor_phase    <= COR_VLOAD;
          end
        end
        // Gamma's round goes first, so that its reciprocal overlaps the other rounds
        COR_VLOAD: begin
          if (cor_issue) begin
            cor_phase <= COR_GAMMA;
            cor_round <= cor_receiver_round;
          end
        end
        COR_GAMMA: begin
          if (cor_issue) begin
            if (cor_last_term) begin
              cor_phase <= COR_DOT;
              cor_term  <= lowest(run_final);
              cor_round <= cor_first_other;
            end else begin
              cor_term <= lowest(run_final & above(cor_term));
            end
          end
        end
        COR_DOT: begin
          if (cor_issue) begin
            if (!cor_last_other) begin
              cor_round <= cor_next_other;
            end else begin
              cor_round <= cor_first_other;
              if (cor_last_term) begin
                cor_phase      <= COR_WAIT;
                cor_gamma_wait <= 1'b1;
                cor_round      <= '0;
              end else begin
                cor_term <= lowest(run_final & above(cor_term));
              end
            end
          end
        end
        COR_WAIT: begin
          cor_phase <= COR_SCALE;
        end
        COR_SCALE: begin
          if (cor_issue) begin
            if (!cor_last_round) begin
              cor_round <= cor_round + 2'd1;
            end else begin
              cor_round <= '0;
              cor_term  <= lowest(run_final);
              cor_phase <= COR_UPDATE;
            end
          end
        end
        COR_UPDATE: begin
          if (cor_issue) begin
            if (!cor_last_round) begin
              cor_round <= cor_round + 2'd1;
            end else begin
              cor_round <= '0;
              if (cor_last_term) begin
                cor_dropped[cor_receiver] <= 1'b1;
                cor_phase                 <= COR_NEXT;
              end else begin
                cor_term <= lowest(run_final & above(cor_term));
              end
            end
          end
        end
        default: begin
          cor_phase <= COR_DONE;
        end
      endcase

      // Reciprocal of gamma
      if (result_kind == TAG_GAMMA) begin
        cor_gamma_wait    <= 1'b0;
        cor_recip_pending <= !result_pivot_small;
      end
      if (cor_recip_pending && recip_accept) begin
        cor_recip_pending <= 1'b0;
        cor_recip_wait    <= 1'b1;
      end
      if (cor_recip_wait && recip_valid) begin
        cor_recip_wait <= 1'b0;
        cor_ig_ready   <= 1'b1;
      end
    end
  end

  // Take gamma and its reciprocal on clocks that run only when each arrives
  logic cor_gamma_take;
  logic cor_ig_take;
  logic cor_gamma_clk;
  logic cor_ig_clk;

  assign cor_gamma_take = (pass_state == UPDATE_CORRECT) && (result_kind == TAG_GAMMA);
  assign cor_ig_take    = (pass_state == UPDATE_CORRECT) && cor_recip_wait && recip_valid;

  clock_gate u_cor_gamma_gate (
    .clk         (clk),
    .enable      (cor_gamma_take),
    .test_enable (test_mode),
    .gated_clk   (cor_gamma_clk)
  );

  clock_gate u_cor_ig_gate (
    .clk         (clk),
    .enable      (cor_ig_take),
    .test_enable (test_mode),
    .gated_clk   (cor_ig_clk)
  );

  always_ff @(posedge cor_gamma_clk) begin
    if (cor_gamma_take) begin
      cor_gamma <= result_pivot;
    end
  end

  always_ff @(posedge cor_ig_clk) begin
    if (cor_ig_take) begin
      cor_ig <= recip_result;
    end
  end

  //--------------------------------------------------------------------------
  // Lane issue
  //--------------------------------------------------------------------------

  logic [31:0] solve_l;
  logic [2:0]  lane_line [LANES];

  // Working buffer read addresses
  always_comb begin
    wb_read_a_index = '0;
    wb_read_b_index = '0;
    if (del_active) begin
      wb_read_a_index = entry_of(del_list[z_pick], del_list[del_zc[z_pick]]);
      wb_read_b_index = init_issue ? entry_of(del_list[del_inits[2:0]], del_line) : entry_of(del_list[l_pick], del_list[del_lc[l_pick]]);
    end else if (sol_phase == SOLVE_BACK) begin
      wb_read_a_index = entry_of(sol_term, sol_row);
    end else begin
      wb_read_a_index = entry_of(sol_row, sol_term);
    end
  end

  always_comb begin
    // Default to no operation
    op_valid          = '0;
    op_first          = '0;
    op_last           = '0;
    op_negate         = '0;
    op_mode           = '0;
    op_slot           = '0;
    op_a_select       = '0;
    op_a_conj         = '0;
    op_init_select    = '0;
    op_internal_write = '0;
    op_rescale        = '0;
    op_b_select       = '0;
    op_b_conj         = '0;
    op_column         = '0;
    op_ext_a          = '0;
    op_ext_b_re       = '0;
    op_ext_b_im       = '0;
    op_ext_init_re    = '0;
    op_ext_init_im    = '0;
    op_row_read       = 1'b0;
    op_row_select     = '0;
    op_v_load         = 1'b0;
    op_v_index        = '0;
    op_b_column       = '0;
    op_bus_b_re       = '0;
    op_bus_b_im       = '0;
    op_bus_scalar     = 1'b0;
    op_write_kind     = WRITE_NONE;
    op_write_target   = '0;
    op_tag            = '0;
    issue_rows        = '0;
    issue_slots       = '0;
    solve_l           = '0;
    wb_copy_valid     = 1'b0;
    wb_copy_column    = '0;
    wb_copy_mask      = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_line[lane] = '0;
    end

    // Coefficient drain reads whole rows
    if (drain_read) begin
      op_row_read   = 1'b1;
      op_row_select = (drain_started ? drain_row + 3'd1 : 3'd0);
    end

    // Copy of L from the solve buffer into the working buffer
    if (pass_state == FACTOR_COPY) begin
      op_row_read   = (copy_row != 3'd7);
      op_row_select = copy_row;
      if (copy_row != 3'd0) begin
        wb_copy_valid  = run_active[copy_row - 3'd1];
        wb_copy_column = copy_row - 3'd1;
        wb_copy_mask   = run_active & above(copy_row - 3'd1);
      end
    end

    // Scale a finished factor column, rows below the pivot
    if (fac_scale_issue) begin
      op_write_kind   = WRITE_ROW;
      op_write_target = fac_scale_column;
      op_tag          = {TAG_WORK, 8'd0};
      op_bus_b_re     = 25'(fac_scale_value);
      op_bus_scalar   = 1'b1;
      issue_rows      = mark(fac_scale_column, fac_scale_round);
      issue_slots     = 4'(1) << fac_scale_round;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_line[lane]         = 3'(int'(fac_scale_round) * LANES + lane);
        op_valid[lane]          = fac_scale_rows[lane_line[lane]] && (int'(fac_scale_round) * LANES + lane < 8);
        op_first[lane]          = 1'b1;
        op_last[lane]           = 1'b1;
        op_mode[lane]           = MODE_ROUND15;
        op_slot[lane]           = fac_scale_round;
        op_a_select[lane]       = A_INTERNAL;
        op_internal_write[lane] = 1'b1;
        op_b_select[lane]       = B_BUS;
        op_column[lane]         = lane_line[lane];
      end
    end

    // Issue a factor term for every row at or below the diagonal
    if (fac_issue) begin
      op_row_read   = fac_row_read;
      op_row_select = fac_term_init ? fac_column : fac_term;
      op_v_load     = fac_term_init && fac_round == fac_first_round;
      op_v_index    = fac_last_term && !fac_term_init ? fac_prev : fac_term;
      op_bus_b_re   = 25'd16384;
      op_bus_scalar = 1'b1;
      if (fac_last_term) begin
        issue_slots     = 4'(1) << fac_round;
        op_write_kind   = WRITE_COLUMN;
        op_write_target = fac_column;
        op_tag          = fac_round_rows[fac_column] ? {TAG_PIVOT, 5'd0, fac_column} : {TAG_WORK, 8'd0};
        for (int row = 0; row < 8; row++) begin
          if (fac_round_rows[row] && 3'(row) != fac_column) begin
            issue_rows = issue_rows | mark(3'(row), 2'(int'(fac_column) / LANES));
          end
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        lane_line[lane]         = 3'(int'(fac_round) * LANES + lane);
        op_valid[lane]          = fac_round_rows[lane_line[lane]] && (int'(fac_round) * LANES + lane < 8);
        op_first[lane]          = fac_term_init;
        op_last[lane]           = fac_last_term;
        op_negate[lane]         = !fac_term_init;
        op_mode[lane]           = (lane_line[lane] == fac_column) ? MODE_PIVOT : MODE_ROUND14;
        op_slot[lane]           = fac_round;
        op_a_select[lane]       = (fac_last_term && !fac_term_init) ? A_INTERNAL : A_LOCAL;
        op_internal_write[lane] = 1'b1;
        op_b_select[lane]       = fac_term_init ? B_BUS : B_V;
        op_b_conj[lane]         = !fac_term_init;
        op_column[lane]         = lane_line[lane];
      end
    end

    // Absorb a column into z on lane 0 and update an l entry on lane 1
    if (del_active) begin
      if (z_pick_valid) begin
        op_valid[0]       = 1'b1;
        op_first[0]       = 1'b1;
        op_last[0]        = 1'b1;
        op_negate[0]      = 1'b1;
        op_mode[0]        = MODE_EXACT;
        op_a_select[0]    = A_EXT;
        op_init_select[0] = INIT_EXT;
        op_b_select[0]    = B_EXT;
        op_ext_a[0]       = wb_read_a_data;
        op_ext_b_re[0]    = 17'(signed'(del_p[del_zc[z_pick]][15:0]));
        op_ext_b_im[0]    = 17'(signed'(del_p[del_zc[z_pick]][31:16]));
        op_ext_init_re[0] = del_z_re[z_pick];
        op_ext_init_im[0] = del_z_im[z_pick];
      end
      if (l_pick_valid) begin
        op_valid[1]       = 1'b1;
        op_first[1]       = 1'b1;
        op_last[1]        = 1'b1;
        op_mode[1]        = MODE_ROUND14;
        op_a_select[1]    = A_EXT;
        op_init_select[1] = INIT_EXT;
        op_b_select[1]    = B_EXT;
        op_ext_a[1]       = l_zr;
        op_ext_b_re[1]    = 17'(signed'(del_beta[del_lc[l_pick]][15:0]));
        op_ext_b_im[1]    = 17'(signed'(del_beta[del_lc[l_pick]][31:16]));
        op_ext_init_re[1] = 36'(signed'(wb_read_b_data[15:0])) <<< 14;
        op_ext_init_im[1] = 36'(signed'(wb_read_b_data[31:16])) <<< 14;
      end
      // Both lanes share one tag, lane 0's row above lane 1's entry
      if (z_pick_valid || l_pick_valid) begin
        op_tag = {TAG_DELETE, z_pick, entry_of(del_list[l_pick], del_list[del_lc[l_pick]])};
      end
    end

    // Issue forward and back substitution for every receiver column, the back one starting from the scaled y
    if (sol_issue) begin
      op_row_read   = 1'b1;
      op_row_select = sol_read_row;
      solve_l       = wb_read_a_data;
      if (sol_phase == SOLVE_BACK && sol_term_init) begin
        op_bus_b_re   = 25'(pivot_of(wb_reciprocals, sol_row));
        op_bus_scalar = 1'b1;
      end else if (sol_term_init) begin
        op_bus_b_re   = 25'd16384;
        op_bus_scalar = 1'b1;
      end else begin
        op_bus_b_re = 25'(signed'(solve_l[15:0]));
        op_bus_b_im = 17'(signed'(solve_l[31:16]));
      end
      if (sol_last_term) begin
        op_write_kind   = WRITE_ROW;
        op_write_target = sol_row;
        op_tag          = {TAG_WORK, 8'd0};
        issue_rows      = mark(sol_row, sol_round);
      end
      for (int lane = 0; lane < LANES; lane++) begin
        lane_line[lane]   = 3'(int'(sol_round) * LANES + lane);
        op_valid[lane]    = (int'(sol_round) * LANES + lane < 8);
        op_first[lane]    = sol_term_init;
        op_last[lane]     = sol_last_term;
        op_negate[lane]   = !sol_term_init;
        op_mode[lane]     = (sol_phase == SOLVE_BACK && sol_term_init) ? MODE_ROUND15 : MODE_ROUND14;
        op_rescale[lane]  = (sol_phase == SOLVE_BACK) && sol_term_init && !sol_last_term;
        op_slot[lane]     = sol_round;
        op_a_select[lane] = A_LOCAL;
        op_a_conj[lane]   = (sol_phase == SOLVE_FORWARD) && sol_term_init;
        op_b_select[lane] = B_BUS;
        op_b_conj[lane]   = (sol_phase == SOLVE_BACK) && !sol_term_init;
        op_column[lane]   = lane_line[lane];
      end
    end

    // Load v, form gamma and h, scale h and update the remaining columns
    if (cor_issue) begin
      case (cor_phase)
        COR_VLOAD: begin
          op_row_read   = 1'b1;
          op_row_select = cor_receiver;
          op_v_load     = 1'b1;
        end
        COR_GAMMA, COR_DOT: begin
          op_row_read   = 1'b1;
          op_row_select = cor_term;
          op_v_index    = cor_term;
          if (cor_last_term) begin
            op_tag      = (int'(cor_round) == int'(cor_receiver) / LANES) ? {TAG_GAMMA, 5'd0, cor_receiver} : {TAG_WORK, 8'd0};
            issue_slots = 4'(1) << cor_round;
          end
          for (int lane = 0; lane < LANES; lane++) begin
            lane_line[lane]         = 3'(int'(cor_round) * LANES + lane);
            op_valid[lane]          = (int'(cor_round) * LANES + lane < 8) && !cor_dropped[lane_line[lane]];
            op_first[lane]          = (cor_term == lowest(run_final));
            op_last[lane]           = cor_last_term;
            op_negate[lane]         = (lane_line[lane] == cor_receiver);
            op_mode[lane]           = (lane_line[lane] == cor_receiver) ? MODE_PIVOT : MODE_ROUND14;
            op_slot[lane]           = cor_round;
            op_a_select[lane]       = A_LOCAL;
            op_init_select[lane]    = (lane_line[lane] == cor_receiver) ? INIT_ONE : INIT_ZERO;
            op_internal_write[lane] = 1'b1;
            op_b_select[lane]       = B_V;
            op_column[lane]         = lane_line[lane];
          end
        end
        COR_SCALE: begin
          op_bus_b_re   = 25'(cor_ig);
          op_bus_scalar = 1'b1;
          op_tag        = {TAG_WORK, 8'd0};
          issue_slots = 4'(1) << cor_round;
          for (int lane = 0; lane < LANES; lane++) begin
            lane_line[lane]         = 3'(int'(cor_round) * LANES + lane);
            op_valid[lane]          = (int'(cor_round) * LANES + lane < 8) && !cor_dropped[lane_line[lane]]
                                    && lane_line[lane] != cor_receiver;
            op_first[lane]          = 1'b1;
            op_last[lane]           = 1'b1;
            op_mode[lane]           = MODE_ROUND15;
            op_slot[lane]           = cor_round;
            op_a_select[lane]       = A_INTERNAL;
            op_internal_write[lane] = 1'b1;
            op_b_select[lane]       = B_BUS;
            op_column[lane]         = lane_line[lane];
          end
        end
        default: begin
          op_row_read     = 1'b1;
          op_row_select   = cor_term;
          op_b_column     = cor_receiver;
          op_write_kind   = WRITE_ROW;
          op_write_target = cor_term;
          op_tag          = {TAG_WORK, 8'd0};
          issue_rows      = mark(cor_term, cor_round);
          for (int lane = 0; lane < LANES; lane++) begin
            lane_line[lane]      = 3'(int'(cor_round) * LANES + lane);
            op_valid[lane]       = (int'(cor_round) * LANES + lane < 8) && !cor_dropped[lane_line[lane]]
                                 && lane_line[lane] != cor_receiver;
            op_first[lane]       = 1'b1;
            op_last[lane]        = 1'b1;
            op_mode[lane]        = MODE_ROUND14;
            op_slot[lane]        = cor_round;
            op_a_select[lane]    = A_INTERNAL;
            op_init_select[lane] = INIT_LOCAL;
            op_b_select[lane]    = B_ROW;
            op_column[lane]      = lane_line[lane];
          end
        end
      endcase
    end
  end

  //--------------------------------------------------------------------------
  // Results
  //--------------------------------------------------------------------------


  always_comb begin
    wb_clear_all              = (pass_state == FACTOR_LOAD) && factor_load_beat && in_index == 4'd0;
    wb_clear_line_valid       = del_active && (del_phase == DEL_CLEAR);
    wb_clear_line             = del_line;
    wb_entry_write_valid      = l_result;
    wb_entry_write_index      = result_index[4:0];
    wb_entry_write_data       = result[1];
    wb_pivot_write_valid      = 1'b0;
    wb_pivot_write_line       = '0;
    wb_pivot_write_value      = '0;
    wb_reciprocal_write_valid = 1'b0;
    wb_reciprocal_write_line  = '0;
    wb_reciprocal_write_value = recip_result;
    recip_request             = 1'b0;
    recip_operand             = result_pivot;
    pivot_event               = 1'b0;
    pivot_error               = 1'b0;

    // Check and store a factor pivot and take its reciprocal
    if (fac_pivot_result) begin
      pivot_event          = 1'b1;
      pivot_error          = result_pivot_small;
      wb_pivot_write_valid = 1'b1;
      wb_pivot_write_line  = result_lane_line;
      wb_pivot_write_value = result_pivot;
      recip_request        = !result_pivot_small;
    end
    if (pass_state == FACTOR_COMPUTE && recip_valid && fac_recip_wait) begin
      wb_reciprocal_write_valid = 1'b1;
      wb_reciprocal_write_line  = fac_recip_column;
    end

    // Deletion pivots and reciprocals from the pivot unit
    if (del_active && new_pivot_valid) begin
      pivot_event          = 1'b1;
      wb_pivot_write_valid = 1'b1;
      wb_pivot_write_line  = del_list[del_pivots[2:0]];
      wb_pivot_write_value = new_pivot;
    end
    if (del_active && new_reciprocal_valid) begin
      wb_reciprocal_write_valid = 1'b1;
      wb_reciprocal_write_line  = del_list[del_reciprocals[2:0]];
      wb_reciprocal_write_value = new_reciprocal;
    end

    // Correction denominator
    if (pass_state == UPDATE_CORRECT && result_kind == TAG_GAMMA) begin
      pivot_error = result_pivot_small;
    end
    if (cor_recip_pending) begin
      recip_request = 1'b1;
      recip_operand = cor_gamma;
    end
  end

  // Overflow from any saturation in the pass
  logic lane_overflow;
  logic sweep_overflow;
  logic sweep_overflow_held;
  logic sweep_next_group;

  always_comb begin
    lane_overflow  = 1'b0;
    sweep_overflow = 1'b0;
    if (busy && result_kind != TAG_NONE && result_kind != TAG_DELETE && (result_valid & result_overflow) != '0) begin
      lane_overflow = 1'b1;
    end
    if (busy && result_kind == TAG_DELETE && (result_valid & result_overflow) != '0) begin
      sweep_overflow = 1'b1;
    end
    if (busy && pivot_overflow) begin
      sweep_overflow = 1'b1;
    end
    if (del_active && z_pick_valid && del_zc[z_pick] != del_lc[z_pick] && (z_round_re[16] || z_round_im[16])) begin
      sweep_overflow = 1'b1;
    end
    if (del_active && l_pick_valid && !l_from_fifo && (l_round_re[16] || l_round_im[16])) begin
      sweep_overflow = 1'b1;
    end
    if (start_issue && (p_round_re[16] || p_round_im[16])) begin
      sweep_overflow = 1'b1;
    end
  end

  // Hold the next group's deletion clamps until this group's corrections end, since a failing gamma
  // stops the pass before that deletion
  assign sweep_next_group = (pass_state == UPDATE_CORRECT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_overflow_held <= 1'b0;
    end else if (pass_abort || !sweep_next_group) begin
      sweep_overflow_held <= 1'b0;
    end else if (sweep_overflow) begin
      sweep_overflow_held <= 1'b1;
    end
  end

  // Drop the clamps of a failing pivot's or gamma's own round, which come after it
  always_comb begin
    overflow_event = 1'b0;
    if (lane_overflow && !pivot_error) begin
      overflow_event = 1'b1;
    end
    if (busy && rescale_overflow != '0) begin
      overflow_event = 1'b1;
    end
    if (sweep_overflow && !sweep_next_group) begin
      overflow_event = 1'b1;
    end
    if (sweep_overflow_held && !sweep_next_group) begin
      overflow_event = 1'b1;
    end
  end

  a_result_tagged: assert property (
    @(posedge clk) disable iff (!rst_n)
    (op_valid & op_last) != '0 |-> op_tag[TAG-1:TAG-4] != TAG_NONE
  ) else $error("sequencer: an operation that leaves a result has no tag, so its clamp would not reach OVERFLOW");

  a_factor_reciprocal_taken: assert property (
    @(posedge clk) disable iff (!rst_n)
    fac_pivot_result && !result_pivot_small |-> recip_accept
  ) else $error("sequencer: the pivot unit did not take a factor pass reciprocal");

endmodule
