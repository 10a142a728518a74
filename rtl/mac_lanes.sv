// Multiply-accumulate lanes and solve buffer

module mac_lanes #(
  parameter int LANES  = 3,
  parameter int ROUNDS = 3,
  parameter int TAG    = 8
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,
  input  logic                          flush,

  input  logic [LANES-1:0]              lane_valid,
  input  logic [LANES-1:0]              lane_first,
  input  logic [LANES-1:0]              lane_last,
  input  logic [LANES-1:0]              lane_negate,
  input  logic [LANES-1:0][1:0]         lane_mode,
  input  logic [LANES-1:0][1:0]         lane_slot,
  input  logic [LANES-1:0][1:0]         lane_a_select,
  input  logic [LANES-1:0]              lane_a_conj,
  input  logic [LANES-1:0][1:0]         lane_init_select,
  input  logic [LANES-1:0]              lane_internal_write,
  input  logic [LANES-1:0]              lane_rescale,
  input  logic [LANES-1:0][1:0]         lane_b_select,
  input  logic [LANES-1:0]              lane_b_conj,
  input  logic [LANES-1:0][2:0]         lane_column,
  input  logic [1:0][31:0]              lane_ext_a,
  input  logic [1:0][16:0]              lane_ext_b_re,
  input  logic [1:0][16:0]              lane_ext_b_im,
  input  logic [1:0][35:0]              lane_ext_init_re,
  input  logic [1:0][35:0]              lane_ext_init_im,

  input  logic                          row_read,
  input  logic [2:0]                    row_select,
  input  logic                          v_load,
  input  logic [2:0]                    v_index,
  input  logic [2:0]                    b_column,
  input  logic [24:0]                   bus_b_re,
  input  logic [16:0]                   bus_b_im,
  input  logic                          bus_scalar,
  input  logic [1:0]                    write_kind,
  input  logic [2:0]                    write_target,
  input  logic [TAG-1:0]                tag,

  input  logic                          load_valid,
  input  logic [127:0]                  load_data,
  input  logic [2:0]                    load_row,
  input  logic                          load_half,
  input  logic [7:0]                    load_row_mask,
  input  logic                          load_transpose,

  output logic [255:0]                  row_value,

  output logic [LANES-1:0]              result_valid,
  output logic [LANES-1:0][31:0]        result,
  output logic [35:0]                   result_wide_re,
  output logic [35:0]                   result_wide_im,
  output logic [LANES-1:0][23:0]        result_unsigned,
  output logic [LANES-1:0]              result_small,
  output logic [LANES-1:0]              result_overflow,
  output logic [LANES-1:0]              rescale_overflow,
  output logic [TAG-1:0]                result_tag
);

  localparam logic [1:0] WRITE_ROW    = 2'd1;
  localparam logic [1:0] WRITE_COLUMN = 2'd2;

  localparam logic [1:0] B_BUS    = 2'd0;
  localparam logic [1:0] B_ROW    = 2'd1;
  localparam logic [1:0] B_EXT    = 2'd2;

  localparam logic [1:0] A_LOCAL    = 2'd0;
  localparam logic [1:0] INIT_LOCAL = 2'd1;
  localparam logic [1:0] INIT_EXT   = 2'd2;

  // Issue registers
  logic [LANES-1:0]       q_valid;
  logic [31:0]            q_ext0_a;
  logic [16:0]            q_ext0_b_re;
  logic [16:0]            q_ext0_b_im;
  logic [35:0]            q_ext_init_re;
  logic [35:0]            q_ext_init_im;
  logic [31:0]            q_ext1_a;
  logic [16:0]            q_ext1_b_re;
  logic [16:0]            q_ext1_b_im;
  logic [29:0]            q_ext_init1_re;
  logic [29:0]            q_ext_init1_im;
  logic                   q_v_load;
  logic [2:0]             q_v_index;
  logic [2:0]             q_b_column;
  logic [16:0]            q_bus_b_re;
  logic [16:0]            q_bus_b_im;
  logic                   q_bus_scalar;

  // A real bus operand of up to 25 bits is split for the lanes' 17-bit multipliers
  a_real_operand: assert property (
    @(posedge clk) disable iff (!rst_n)
    bus_scalar |-> bus_b_im == '0
  ) else $error("mac_lanes: a real bus operand has an imaginary part");

  a_complex_operand: assert property (
    @(posedge clk) disable iff (!rst_n)
    !bus_scalar |-> bus_b_re == 25'(signed'(bus_b_re[16:0]))
  ) else $error("mac_lanes: a complex bus operand needs more than 17 bits");

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q_valid  <= '0;
      q_v_load <= 1'b0;
    end else begin
      q_valid  <= lane_valid;
      q_v_load <= v_load;
    end
  end

  always_ff @(posedge clk) begin
    q_v_index  <= v_index;
    q_b_column <= b_column;
  end

  // Clock the bus operand only for operations that take it, since the lanes read it nowhere else
  logic bus_load;
  logic bus_clk;

  always_comb begin
    bus_load = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_valid[lane] && lane_b_select[lane] == B_BUS) begin
        bus_load = 1'b1;
      end
    end
  end

  clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (bus_load),
    .test_enable (test_mode),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    q_bus_scalar <= bus_scalar;
    q_bus_b_re   <= bus_scalar ? {5'd0, bus_b_re[11:0]} : bus_b_re[16:0];
    q_bus_b_im   <= bus_scalar ? 17'(signed'(bus_b_re[24:12])) : bus_b_im;
  end

  // Clock the deletion operands of lanes 0 and 1 only for an operation of that lane that selects one of them
  logic [1:0] ext_load;
  logic       ext0_clk;
  logic       ext1_clk;

  for (genvar lane = 0; lane < 2; lane++) begin : g_ext_load
    assign ext_load[lane] = lane_valid[lane]
                          && (lane_a_select[lane][1] || lane_init_select[lane] == INIT_EXT || lane_b_select[lane] == B_EXT);
  end

  clock_gate u_ext0_gate (
    .clk         (clk),
    .enable      (ext_load[0]),
    .test_enable (test_mode),
    .gated_clk   (ext0_clk)
  );

  clock_gate u_ext1_gate (
    .clk         (clk),
    .enable      (ext_load[1]),
    .test_enable (test_mode),
    .gated_clk   (ext1_clk)
  );

  always_ff @(posedge ext0_clk) begin
    q_ext0_a      <= lane_ext_a[0];
    q_ext0_b_re   <= lane_ext_b_re[0];
    q_ext0_b_im   <= lane_ext_b_im[0];
    q_ext_init_re <= lane_ext_init_re[0];
    q_ext_init_im <= lane_ext_init_im[0];
  end

  always_ff @(posedge ext1_clk) begin
    q_ext1_a       <= lane_ext_a[1];
    q_ext1_b_re    <= lane_ext_b_re[1];
    q_ext1_b_im    <= lane_ext_b_im[1];
    q_ext_init1_re <= lane_ext_init_re[1][29:0];
    q_ext_init1_im <= lane_ext_init_im[1][29:0];
  end

  // Solve buffer entries, row t and column c at index 8t + c
  logic [31:0]  entry [64];
  logic [255:0] row_q;
  logic [255:0] v_row;

  logic         row_clk;
  logic         v_clk;

  // Skip a row read while the row register holds that row and none of its entries has been written since.
  // This drops the reloads of a solve term's later rounds, and the register keeps exactly its old contents.
  logic [63:0]  entry_write;
  logic [7:0]   row_written;
  logic [2:0]   row_held;
  logic         row_current;
  logic         row_load;

  always_comb begin
    for (int row = 0; row < 8; row++) begin
      row_written[row] = (entry_write[8*row +: 8] != '0);
    end
  end

  assign row_load = row_read && !(row_current && row_select == row_held);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_held    <= '0;
      row_current <= 1'b0;
    end else begin
      if (row_load) begin
        row_held <= row_select;
      end
      row_current <= (row_load || row_current) && !row_written[row_load ? row_select : row_held];
    end
  end

  // Clock the row and v registers only when they load
  clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_load),
    .test_enable (test_mode),
    .gated_clk   (row_clk)
  );

  clock_gate u_v_gate (
    .clk         (clk),
    .enable      (q_v_load),
    .test_enable (test_mode),
    .gated_clk   (v_clk)
  );

  always_ff @(posedge row_clk) begin
    for (int column = 0; column < 8; column++) begin
      row_q[32*column +: 32] <= entry[8*row_select + column];
    end
  end

  always_ff @(posedge v_clk) begin
    v_row <= row_q;
  end

  assign row_value = row_q;

  // Broadcast operands from the row register and the v register, shared by the lanes
  logic [31:0] row_broadcast;
  logic [31:0] v_broadcast;

  assign row_broadcast = row_q[32*q_b_column +: 32];
  assign v_broadcast   = v_row[32*q_v_index +: 32];

  // Lanes
  logic [1:0]       write_kind_pipe   [4];
  logic [2:0]       write_target_pipe [4];
  logic [TAG-1:0]   tag_pipe          [4];
  logic [LANES-1:0][2:0] column_pipe  [4];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic               q_first;
    logic               q_last;
    logic               q_negate;
    logic [1:0]         q_mode;
    logic [1:0]         q_slot;
    logic [1:0]         q_a_select;
    logic               q_a_conj;
    logic [1:0]         q_init_select;
    logic               q_internal_write;
    logic               q_rescale;
    logic [1:0]         q_b_select;
    logic               q_b_conj;
    logic [2:0]         q_column;
    logic               issue_clk;
    logic [31:0]        local_value;
    logic signed [16:0] b_re;
    logic signed [16:0] b_im;
    logic               scalar;
    logic [31:0]        ext_a;
    logic [16:0]        ext_b_re;
    logic [16:0]        ext_b_im;
    logic [35:0]        ext_init_re;
    logic [35:0]        ext_init_im;
    logic [35:0]        wide_re;
    logic [35:0]        wide_im;

    localparam int BASE_BITS   = (lane == 0) ? 36 : 30;
    localparam int LINE_ROUNDS = (8 - lane + LANES - 1) / LANES;

    // Clock the lane's issue fields only for its own operations, since stage 1 takes them only then
    clock_gate u_issue_gate (
      .clk         (clk),
      .enable      (lane_valid[lane]),
      .test_enable (test_mode),
      .gated_clk   (issue_clk)
    );

    always_ff @(posedge issue_clk) begin
      q_first          <= lane_first[lane];
      q_last           <= lane_last[lane];
      q_negate         <= lane_negate[lane];
      q_mode           <= lane_mode[lane];
      q_slot           <= lane_slot[lane];
      q_a_select       <= lane_a_select[lane];
      q_a_conj         <= lane_a_conj[lane];
      q_init_select    <= lane_init_select[lane];
      q_internal_write <= lane_internal_write[lane];
      q_rescale        <= lane_rescale[lane];
      q_b_select       <= lane_b_select[lane];
      q_b_conj         <= lane_b_conj[lane];
      q_column         <= lane_column[lane];
    end

    // The upper part of a split scalar is not conjugated, since the scalar's imaginary part is zero
    assign scalar = (q_b_select == B_BUS) && q_bus_scalar;

    if (lane == 0) begin : g_wide_result
      assign result_wide_re = wide_re;
      assign result_wide_im = wide_im;
    end

    // Only lanes 0 and 1 take operands from the deletion schedule
    if (lane == 0) begin : g_exact
      assign ext_a       = q_ext0_a;
      assign ext_b_re    = q_ext0_b_re;
      assign ext_b_im    = q_ext0_b_im;
      assign ext_init_re = q_ext_init_re;
      assign ext_init_im = q_ext_init_im;
    end else if (lane == 1) begin : g_shifted
      assign ext_a       = q_ext1_a;
      assign ext_b_re    = q_ext1_b_re;
      assign ext_b_im    = q_ext1_b_im;
      assign ext_init_re = 36'(signed'(q_ext_init1_re));
      assign ext_init_im = 36'(signed'(q_ext_init1_im));
    end else begin : g_internal_only
      assign ext_a       = '0;
      assign ext_b_re    = '0;
      assign ext_b_im    = '0;
      assign ext_init_re = '0;
      assign ext_init_im = '0;
    end

    // A lane only ever works on the lines lane, lane + LANES and so on, so its row entry comes from those columns alone
    always_comb begin
      local_value = row_q[32*lane +: 32];
      for (int round = 1; round < ROUNDS; round++) begin
        if (round * LANES + lane < 8 && q_column == 3'(round * LANES + lane)) begin
          local_value = row_q[32*(round * LANES + lane) +: 32];
        end
      end
    end

    a_own_line: assert property (
      @(posedge clk) disable iff (!rst_n)
      q_valid[lane] && (q_a_select == A_LOCAL || q_init_select == INIT_LOCAL)
        |-> int'(q_column) % LANES == lane
    ) else $error("mac_lanes: lane %0d issued on line %0d", lane, q_column);

    always_comb begin
      b_re = '0;
      b_im = '0;
      case (q_b_select)
        B_BUS: begin
          b_re = q_bus_b_re;
          b_im = q_bus_b_im;
        end
        B_ROW: begin
          b_re = 17'(signed'(row_broadcast[15:0]));
          b_im = 17'(signed'(row_broadcast[31:16]));
        end
        B_EXT: begin
          b_re = ext_b_re;
          b_im = ext_b_im;
        end
        default: begin
          b_re = 17'(signed'(v_broadcast[15:0]));
          b_im = 17'(signed'(v_broadcast[31:16]));
        end
      endcase
      if (q_b_conj && !scalar) begin
        b_im = -b_im;
      end
    end

    cmac_lane #(
      .ROUNDS    (LINE_ROUNDS),
      .BASE_BITS ((lane == 0) ? 36 : 30),
      .WIDE      (lane == 0)
    ) u_lane (
      .clk               (clk),
      .rst_n             (rst_n),
      .test_mode         (test_mode),
      .op_valid          (q_valid[lane]),
      .op_first          (q_first),
      .op_last           (q_last),
      .op_negate         (q_negate),
      .op_mode           (q_mode),
      .op_slot           (q_slot),
      .op_a_select       (q_a_select),
      .op_a_conj         (q_a_conj),
      .op_init_select    (q_init_select),
      .op_internal_write (q_internal_write),
      .op_rescale        (q_rescale),
      .op_scalar         (scalar),
      .local_value       (local_value),
      .ext_a             (ext_a),
      .b_re              (b_re),
      .b_im              (b_im),
      .ext_init_re       (ext_init_re[BASE_BITS-1:0]),
      .ext_init_im       (ext_init_im[BASE_BITS-1:0]),
      .result_valid      (result_valid[lane]),
      .result            (result[lane]),
      .result_wide_re    (wide_re),
      .result_wide_im    (wide_im),
      .result_unsigned   (result_unsigned[lane]),
      .result_small      (result_small[lane]),
      .result_overflow   (result_overflow[lane]),
      .rescale_overflow  (rescale_overflow[lane])
    );
  end

  // Write destination follows the lanes to their results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 4; stage++) begin
        write_kind_pipe[stage] <= 2'd0;
        tag_pipe[stage]        <= '0;
      end
    end else if (flush) begin
      for (int stage = 0; stage < 4; stage++) begin
        write_kind_pipe[stage] <= 2'd0;
        tag_pipe[stage]        <= '0;
      end
    end else begin
      write_kind_pipe[0] <= write_kind;
      tag_pipe[0]        <= tag;
      for (int stage = 1; stage < 4; stage++) begin
        write_kind_pipe[stage] <= write_kind_pipe[stage-1];
        tag_pipe[stage]        <= tag_pipe[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    write_target_pipe[0] <= write_target;
    column_pipe[0]       <= lane_column;
    for (int stage = 1; stage < 4; stage++) begin
      write_target_pipe[stage] <= write_target_pipe[stage-1];
      column_pipe[stage]       <= column_pipe[stage-1];
    end
  end

  logic [1:0]            result_write_kind;
  logic [2:0]            result_target;
  logic [LANES-1:0][2:0] result_column;
  logic [TAG-1:0]        result_tag_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_write_kind <= 2'd0;
      result_tag_q      <= '0;
    end else if (flush) begin
      result_write_kind <= 2'd0;
      result_tag_q      <= '0;
    end else begin
      result_write_kind <= write_kind_pipe[3];
      result_tag_q      <= tag_pipe[3];
    end
  end

  always_ff @(posedge clk) begin
    result_target <= write_target_pipe[3];
    result_column <= column_pipe[3];
  end

  assign result_tag = result_tag_q;

  // Write data by row for column writes, and by column for row writes
  logic [31:0] row_data    [8];
  logic [31:0] column_data [8];
  logic [7:0]  row_lane_hit;
  logic [7:0]  column_lane_hit;

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      row_data[index]        = load_valid ? load_data[32*(index % 4) +: 32] : result[index % LANES];
      column_data[index]     = load_valid ? load_data[32*(index % 4) +: 32] : result[index % LANES];
      row_lane_hit[index]    = result_valid[index % LANES] && (result_column[index % LANES] == 3'(index));
      column_lane_hit[index] = row_lane_hit[index];
    end
  end

  for (genvar index = 0; index < 64; index++) begin : g_entry
    localparam int ROW    = index / 8;
    localparam int COLUMN = index % 8;

    logic by_column;
    logic by_row;
    logic enable;
    logic gated_clk;

    assign by_column = (load_valid && COLUMN == int'(load_row) && (ROW / 4) == int'(load_half) && load_row_mask[ROW])
                     || (result_write_kind == WRITE_COLUMN && COLUMN == int'(result_target) && row_lane_hit[ROW]);
    assign by_row    = (load_valid && load_transpose && ROW == int'(load_row) && (COLUMN / 4) == int'(load_half))
                     || (result_write_kind == WRITE_ROW && ROW == int'(result_target) && column_lane_hit[COLUMN]);
    assign enable    = by_column | by_row;

    assign entry_write[index] = enable;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (test_mode),
      .gated_clk   (gated_clk)
    );

    // Keep the entry inverted, so that the inverting write multiplexer drives the flops without an inverter
    logic [31:0] value_inverted;

    always_ff @(posedge gated_clk) begin
      value_inverted <= ~(by_column ? row_data[ROW] : column_data[COLUMN]);
    end

    assign entry[index] = ~value_inverted;
  end

endmodule
