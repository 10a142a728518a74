// Complex multiply-accumulate lane

module cmac_lane #(
  parameter int ROUNDS    = 3,
  parameter int BASE_BITS = 36,
  parameter bit WIDE      = 1'b1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  input  logic               op_valid,
  input  logic               op_first,
  input  logic               op_last,
  input  logic               op_negate,
  input  logic [1:0]         op_mode,
  input  logic [1:0]         op_slot,
  input  logic [1:0]         op_a_select,
  input  logic               op_a_conj,
  input  logic [1:0]         op_init_select,
  input  logic               op_internal_write,
  input  logic               op_rescale,
  input  logic               op_scalar,
  input  logic [31:0]        local_value,
  input  logic [31:0]        ext_a,
  input  logic signed [16:0] b_re,
  input  logic signed [16:0] b_im,
  input  logic signed [BASE_BITS-1:0] ext_init_re,
  input  logic signed [BASE_BITS-1:0] ext_init_im,

  output logic               result_valid,
  output logic [31:0]        result,
  output logic signed [35:0] result_wide_re,
  output logic signed [35:0] result_wide_im,
  output logic [23:0]        result_unsigned,
  output logic               result_small,
  output logic               result_overflow,
  output logic               rescale_overflow
);

  localparam logic [1:0] MODE_ROUND14 = 2'd0;
  localparam logic [1:0] MODE_ROUND15 = 2'd1;
  localparam logic [1:0] MODE_PIVOT   = 2'd2;
  localparam logic [1:0] MODE_EXACT   = 2'd3;

  localparam logic [1:0] A_LOCAL    = 2'd0;
  localparam logic [1:0] A_INTERNAL = 2'd1;

  localparam logic [1:0] INIT_ZERO  = 2'd0;
  localparam logic [1:0] INIT_LOCAL = 2'd1;
  localparam logic [1:0] INIT_EXT   = 2'd2;

  logic [31:0] internal [ROUNDS];

  // Operand selection
  logic [31:0]        a_word;
  logic signed [15:0] a_re;
  logic signed [16:0] a_im;
  logic signed [BASE_BITS-1:0] init_re;
  logic signed [BASE_BITS-1:0] init_im;
  logic signed [BASE_BITS-1:0] round_constant;

  always_comb begin
    case (op_a_select)
      A_LOCAL:    a_word = local_value;
      A_INTERNAL: a_word = internal[op_slot];
      default:    a_word = ext_a;
    endcase
  end

  assign a_re = signed'(a_word[15:0]);
  assign a_im = op_a_conj ? -17'(signed'(a_word[31:16])) : 17'(signed'(a_word[31:16]));

  always_comb begin
    case (op_init_select)
      INIT_ZERO: begin
        init_re = '0;
        init_im = '0;
      end
      INIT_LOCAL: begin
        init_re = BASE_BITS'(signed'(local_value[15:0])) <<< 14;
        init_im = BASE_BITS'(signed'(local_value[31:16])) <<< 14;
      end
      INIT_EXT: begin
        init_re = ext_init_re;
        init_im = ext_init_im;
      end
      default: begin
        init_re = BASE_BITS'(1) <<< 28;
        init_im = '0;
      end
    endcase
  end

  // The rounding constant is folded into the first term, so the last stage only shifts
  always_comb begin
    case (op_mode)
      MODE_ROUND14: round_constant = BASE_BITS'(1) <<< 13;
      MODE_ROUND15: round_constant = BASE_BITS'(1) <<< 14;
      MODE_PIVOT:   round_constant = BASE_BITS'(1) <<< 7;
      default:      round_constant = '0;
    endcase
  end

  // Check the slot against the rounds that this lane holds
  a_slot_in_range: assert property (
    @(posedge clk) disable iff (!rst_n)
    op_valid |-> int'(op_slot) < ROUNDS
  ) else $error("cmac_lane: slot %0d beyond the lane's %0d", op_slot, ROUNDS);

  // The rounding constant is ORed in, so the start value must be clear at its bit
  a_start_clear_of_rounding: assert property (
    @(posedge clk) disable iff (!rst_n)
    op_valid |-> ((init_re | init_im) & round_constant) == '0
  ) else $error("cmac_lane: start value overlaps the rounding constant");

  // Stage 1: operands
  logic               s1_valid;
  logic               s1_first;
  logic               s1_last;
  logic               s1_negate;
  logic               s1_scalar;
  logic [1:0]         s1_mode;
  logic [1:0]         s1_slot;
  logic               s1_internal_write;
  logic               s1_rescale;
  logic signed [15:0] s1_a_re;
  logic signed [16:0] s1_a_im;
  logic signed [16:0] s1_b_re;
  logic signed [16:0] s1_b_im;
  logic signed [BASE_BITS-1:0] s1_base_re;
  logic signed [BASE_BITS-1:0] s1_base_im;
  logic               s1_clk;

  // Clock each stage only when it takes an operation
  clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (op_valid),
    .test_enable (test_mode),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= op_valid;
    end
  end

  always_ff @(posedge s1_clk) begin
    s1_first          <= op_first;
    s1_last           <= op_last;
    s1_negate         <= op_negate;
    s1_scalar         <= op_scalar;
    s1_mode           <= op_mode;
    s1_slot           <= op_slot;
    s1_internal_write <= op_internal_write;
    s1_rescale        <= op_rescale;
    s1_a_re           <= a_re;
    s1_a_im           <= a_im;
    s1_b_re           <= b_re;
    s1_b_im           <= b_im;
  end

  // Clock the start value only for a first term, since stage 3 adds it to no other
  logic s1_base_clk;

  clock_gate u_s1_base_gate (
    .clk         (clk),
    .enable      (op_valid && op_first),
    .test_enable (test_mode),
    .gated_clk   (s1_base_clk)
  );

  always_ff @(posedge s1_base_clk) begin
    s1_base_re <= init_re | round_constant;
    s1_base_im <= (op_mode == MODE_PIVOT) ? init_im : init_im | round_constant;
  end

  // Stage 2: the four real products
  logic               s2_valid;
  logic               s2_first;
  logic               s2_last;
  logic               s2_negate;
  logic               s2_scalar;
  logic [1:0]         s2_mode;
  logic [1:0]         s2_slot;
  logic               s2_internal_write;
  logic               s2_rescale;
  logic signed [BASE_BITS-1:0] s2_base_re;
  logic signed [BASE_BITS-1:0] s2_base_im;
  logic signed [32:0] rr;
  logic signed [33:0] ii;
  logic signed [32:0] ri;
  logic signed [33:0] ir;
  logic               s2_clk;

  clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (test_mode),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  logic s2_base_clk;

  clock_gate u_s2_base_gate (
    .clk         (clk),
    .enable      (s1_valid && s1_first),
    .test_enable (test_mode),
    .gated_clk   (s2_base_clk)
  );

  always_ff @(posedge s2_base_clk) begin
    s2_base_re <= s1_base_re;
    s2_base_im <= s1_base_im;
  end

  always_ff @(posedge s2_clk) begin
    s2_first          <= s1_first;
    s2_last           <= s1_last;
    s2_negate         <= s1_negate;
    s2_scalar         <= s1_scalar;
    s2_mode           <= s1_mode;
    s2_slot           <= s1_slot;
    s2_internal_write <= s1_internal_write;
    s2_rescale        <= s1_rescale;
    rr                <= s1_a_re * s1_b_re;
    ii                <= s1_a_im * s1_b_im;
    ri                <= s1_a_re * s1_b_im;
    ir                <= s1_a_im * s1_b_re;
  end

  // Stage 3: complex or scalar product with its sign, and the start value of a first term
  logic               s3_valid;
  logic               s3_first;
  logic               s3_last;
  logic [1:0]         s3_mode;
  logic [1:0]         s3_slot;
  logic               s3_internal_write;
  logic               s3_rescale;
  logic signed [41:0] s3_term_re;
  logic signed [41:0] s3_term_im;
  logic signed [41:0] product_re;
  logic signed [41:0] product_im;
  logic signed [41:0] offset_re;
  logic signed [41:0] offset_im;
  logic               s3_clk;

  clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s2_valid),
    .test_enable (test_mode),
    .gated_clk   (s3_clk)
  );

  // A scalar operand arrives split, its low 12 bits in b_re and the rest in b_im
  assign product_re = 42'(rr) + (s2_scalar ? (42'(ri) <<< 12) : -42'(ii));
  assign product_im = 42'(ir) + (s2_scalar ? (42'(ii) <<< 12) : 42'(ri));
  assign offset_re  = s2_first ? 42'(s2_base_re) : '0;
  assign offset_im  = s2_first ? 42'(s2_base_im) : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge s3_clk) begin
    s3_first          <= s2_first;
    s3_last           <= s2_last;
    s3_mode           <= s2_mode;
    s3_slot           <= s2_slot;
    s3_internal_write <= s2_internal_write;
    s3_rescale        <= s2_rescale;
    s3_term_re        <= s2_negate ? offset_re - product_re : offset_re + product_re;
    s3_term_im        <= s2_negate ? offset_im - product_im : offset_im + product_im;
  end

  // Stage 4: accumulate, round and clamp. Sums of several terms stay below 2^35, so the slots keep 36 bits.
  // Only single products, which are never kept, reach 2^39.
  logic signed [35:0] accumulator_re [ROUNDS];
  logic signed [35:0] accumulator_im [ROUNDS];
  logic signed [41:0] sum_re;
  logic signed [41:0] sum_im;
  logic signed [41:0] shifted_re;
  logic signed [41:0] shifted_im;
  logic [15:0]        clamped_re;
  logic [15:0]        clamped_im;
  logic               clamp_re;
  logic               clamp_im;
  logic [23:0]        pivot_value;
  logic               pivot_small;
  logic               pivot_clamp;

  assign sum_re = s3_first ? s3_term_re : 42'(accumulator_re[s3_slot]) + s3_term_re;
  assign sum_im = s3_first ? s3_term_im : 42'(accumulator_im[s3_slot]) + s3_term_im;

  assign shifted_re = (s3_mode == MODE_ROUND15) ? (sum_re >>> 15) : (s3_mode == MODE_PIVOT) ? (sum_re >>> 8) : (sum_re >>> 14);
  assign shifted_im = (s3_mode == MODE_ROUND15) ? (sum_im >>> 15) : (sum_im >>> 14);

  always_comb begin
    clamp_re   = 1'b1;
    clamped_re = shifted_re[41] ? 16'h8000 : 16'h7FFF;
    if (shifted_re >= -42'sd32768 && shifted_re <= 42'sd32767) begin
      clamp_re   = 1'b0;
      clamped_re = shifted_re[15:0];
    end
    clamp_im   = 1'b1;
    clamped_im = shifted_im[41] ? 16'h8000 : 16'h7FFF;
    if (shifted_im >= -42'sd32768 && shifted_im <= 42'sd32767) begin
      clamp_im   = 1'b0;
      clamped_im = shifted_im[15:0];
    end
  end

  // A pivot below 2^-8 is reported before the clamp, so it never counts as an overflow
  assign pivot_small = (shifted_re < 42'sd4096);
  assign pivot_clamp = (shifted_re > 42'sd16777215);
  assign pivot_value = pivot_clamp ? 24'hFFFFFF : shifted_re[23:0];

  a_kept_sum_fits: assert property (
    @(posedge clk) disable iff (!rst_n)
    s3_valid && !(s3_first && s3_last) && !s3_rescale
      |-> sum_re == 42'(signed'(sum_re[35:0])) && sum_im == 42'(signed'(sum_im[35:0]))
  ) else $error("cmac_lane: a kept sum needs more than 36 bits");

  // A rescaled start keeps its product rounded to 16 bits, back at scale 2^28 with the final rounding constant
  logic signed [35:0] slot_value_re;
  logic signed [35:0] slot_value_im;
  logic               slot_write;
  logic               internal_write;

  assign slot_value_re  = s3_rescale ? (36'(signed'(clamped_re)) <<< 14) | 36'sd8192 : sum_re[35:0];
  assign slot_value_im  = s3_rescale ? (36'(signed'(clamped_im)) <<< 14) | 36'sd8192 : sum_im[35:0];
  assign slot_write     = s3_valid && (s3_rescale || !(s3_first && s3_last));
  assign internal_write = s3_valid && s3_last && s3_internal_write;

  // Clock each slot and internal register only when it is written
  for (genvar slot = 0; slot < ROUNDS; slot++) begin : g_slot
    logic slot_clk;
    logic internal_clk;
    logic signed [35:0] accumulator_re_q;
    logic signed [35:0] accumulator_im_q;
    logic [31:0] internal_q;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_write && s3_slot == 2'(slot)),
      .test_enable (test_mode),
      .gated_clk   (slot_clk)
    );

    clock_gate u_internal_gate (
      .clk         (clk),
      .enable      (internal_write && s3_slot == 2'(slot)),
      .test_enable (test_mode),
      .gated_clk   (internal_clk)
    );

    always_ff @(posedge slot_clk) begin
      accumulator_re_q <= slot_value_re;
      accumulator_im_q <= slot_value_im;
    end

    always_ff @(posedge internal_clk) begin
      internal_q <= {clamped_im, clamped_re};
    end

    // Keep each slot in its own registers, since every slot has a clock gate of its own
    assign accumulator_re[slot] = accumulator_re_q;
    assign accumulator_im[slot] = accumulator_im_q;
    assign internal[slot]       = internal_q;
  end

  // Clock the result registers only for a last term
  logic result_clk;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (s3_valid && s3_last),
    .test_enable (test_mode),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid     <= 1'b0;
      rescale_overflow <= 1'b0;
    end else begin
      result_valid     <= s3_valid & s3_last;
      rescale_overflow <= s3_valid & s3_rescale & (clamp_re | clamp_im);
    end
  end

  // The wide sum and the unsigned pivot load only for the terms that the sequencer reads them for. It takes
  // the wide sum only from deletion results, which are exact terms, and the pivot only from factor pivots
  // and correction denominators, which are pivot terms.
  logic wide_load;
  logic pivot_load;
  logic pivot_clk;

  assign wide_load  = s3_valid && s3_last && s3_mode == MODE_EXACT;
  assign pivot_load = s3_valid && s3_last && s3_mode == MODE_PIVOT;

  // Exact sums leave only the lane that carries the deletion accumulators
  if (WIDE) begin : g_wide
    logic wide_clk;

    clock_gate u_wide_gate (
      .clk         (clk),
      .enable      (wide_load),
      .test_enable (test_mode),
      .gated_clk   (wide_clk)
    );

    always_ff @(posedge wide_clk) begin
      result_wide_re <= sum_re[35:0];
      result_wide_im <= sum_im[35:0];
    end
  end else begin : g_narrow
    assign result_wide_re = '0;
    assign result_wide_im = '0;
  end

  clock_gate u_pivot_gate (
    .clk         (clk),
    .enable      (pivot_load),
    .test_enable (test_mode),
    .gated_clk   (pivot_clk)
  );

  always_ff @(posedge pivot_clk) begin
    result_unsigned <= pivot_value;
    result_small    <= pivot_small;
  end

  always_ff @(posedge result_clk) begin
    result <= {clamped_im, clamped_re};
    case (s3_mode)
      MODE_PIVOT: result_overflow <= ~pivot_small & pivot_clamp;
      MODE_EXACT: result_overflow <= 1'b0;
      default:    result_overflow <= clamp_re | clamp_im;
    endcase
  end

endmodule
