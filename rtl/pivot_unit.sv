// Pivot unit

module pivot_unit (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               flush,

  input  logic               recip_request,
  input  logic [23:0]        recip_operand,
  output logic               recip_accept,
  output logic               recip_valid,
  output logic [23:0]        recip_result,

  output logic               column_ready,
  input  logic               column_start,
  input  logic               column_first,
  input  logic               column_last,
  input  logic signed [15:0] p_re,
  input  logic signed [15:0] p_im,
  input  logic [23:0]        pivot,
  input  logic [23:0]        pivot_reciprocal,
  input  logic [23:0]        alpha_first,
  input  logic [23:0]        q_first,

  output logic               new_pivot_valid,
  output logic [23:0]        new_pivot,
  output logic               new_reciprocal_valid,
  output logic [23:0]        new_reciprocal,
  output logic               beta_valid,
  output logic signed [15:0] beta_re,
  output logic signed [15:0] beta_im,

  output logic               overflow
);

  // Column timeline, in cycles after the column start. The shared
  // multiplier and the reciprocal are used at offsets that differ modulo 8,
  // so columns started a multiple of 8 cycles apart never collide.
  localparam int GRID        = 8;
  localparam int DEPTH       = 26;
  localparam int T_UR        = 3;
  localparam int T_Q         = 5;
  localparam int T_ALPHA_IN  = 6;
  localparam int T_UA        = 7;
  localparam int T_DNEW      = 9;
  localparam int T_PIVOT_OUT = 10;
  localparam int T_RNEW_IN   = 10;
  localparam int T_ALPHA_OUT = 14;
  localparam int T_AB        = 18;
  localparam int T_B         = 20;
  localparam int T_BRE       = 21;
  localparam int T_BIM       = 22;
  localparam int T_BETA_RE   = 23;
  localparam int T_BETA_IM   = 24;
  localparam int T_BETA_OUT  = 25;

  // Column history, one entry a cycle with valid, context index and last flag
  logic [DEPTH-1:0] hist_valid;
  logic [1:0]       hist_index [DEPTH];
  logic [DEPTH-1:0] hist_last;
  logic [1:0]       next_index;
  logic [4:0]       since_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_index  <= 2'd0;
      since_start <= 5'd31;
    end else if (flush) begin
      since_start <= 5'd31;
    end else begin
      if (column_start) begin
        next_index  <= next_index + 2'd1;
        since_start <= 5'd1;
      end else if (since_start != 5'd31) begin
        since_start <= since_start + 5'd1;
      end
    end
  end

  // Clock the history only while a column is in it, and in reset, since a simulation that starts with rst_n
  // low has no reset edge. An empty history shifts in nothing but zeros, and the index and last flag of an
  // entry are read only while its valid bit is set.
  logic history_enable;
  logic history_clk;

  assign history_enable = column_start || (hist_valid != '0) || !rst_n;

  clock_gate u_history_gate (
    .clk         (clk),
    .enable      (history_enable),
    .test_enable (test_mode),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_valid <= '0;
      hist_last  <= '0;
    end else if (flush) begin
      hist_valid <= '0;
    end else begin
      hist_valid <= {hist_valid[DEPTH-2:0], column_start};
      hist_last  <= {hist_last[DEPTH-2:0], column_last};
    end
  end

  always_ff @(posedge history_clk) begin
    hist_index[0] <= next_index;
    for (int stage = 1; stage < DEPTH; stage++) begin
      hist_index[stage] <= hist_index[stage-1];
    end
  end

  // After offset 19 a column only has its last two products left, which a new column's first one never meets
  assign column_ready = (since_start >= 5'(T_BRE - 1)) || (since_start[2:0] == 3'd0);

  // Column context. p lives 22 cycles and takes four entries, d and alpha live up to 18 and take two
  // (by the column's parity), the rest are used within one column's grid slot.
  logic signed [15:0] ctx_p_re  [4];
  logic signed [15:0] ctx_p_im  [4];
  logic [23:0]        ctx_d     [2];
  logic [23:0]        ctx_alpha [2];
  logic [23:0]        ctx_r;
  logic [31:0]        ctx_u;
  logic [23:0]        ctx_dnew;
  logic [23:0]        ctx_b;
  logic [23:0]        q;

  // Capture the column inputs, each context entry on a clock gated by its own write
  logic start_clk;

  clock_gate u_start_gate (
    .clk         (clk),
    .enable      (column_start),
    .test_enable (test_mode),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk) begin
    ctx_r <= pivot_reciprocal;
  end

  for (genvar index = 0; index < 4; index++) begin : g_p_entry
    logic p_clk;
    logic signed [15:0] p_re_q;
    logic signed [15:0] p_im_q;

    clock_gate u_p_gate (
      .clk         (clk),
      .enable      (column_start && next_index == 2'(index)),
      .test_enable (test_mode),
      .gated_clk   (p_clk)
    );

    always_ff @(posedge p_clk) begin
      p_re_q <= p_re;
      p_im_q <= p_im;
    end

    // Keep each entry in its own registers, since every entry has a clock gate of its own
    assign ctx_p_re[index] = p_re_q;
    assign ctx_p_im[index] = p_im_q;
  end

  for (genvar index = 0; index < 2; index++) begin : g_d_entry
    logic d_clk;
    logic [23:0] d_q;

    clock_gate u_d_gate (
      .clk         (clk),
      .enable      (column_start && next_index[0] == 1'(index)),
      .test_enable (test_mode),
      .gated_clk   (d_clk)
    );

    always_ff @(posedge d_clk) begin
      d_q <= pivot;
    end

    assign ctx_d[index] = d_q;
  end

  // Square magnitude in two stages
  logic [1:0]  square_index;
  logic [23:0] square_re_low;
  logic [23:0] square_re_high;
  logic [23:0] square_im_low;
  logic [23:0] square_im_high;
  logic [15:0] magnitude_re;
  logic [15:0] magnitude_im;

  assign square_index = hist_index[0];
  assign magnitude_re = ctx_p_re[square_index][15] ? 16'(-ctx_p_re[square_index]) : ctx_p_re[square_index];
  assign magnitude_im = ctx_p_im[square_index][15] ? 16'(-ctx_p_im[square_index]) : ctx_p_im[square_index];

  logic square_clk;
  logic u_clk;

  clock_gate u_square_gate (
    .clk         (clk),
    .enable      (hist_valid[0]),
    .test_enable (test_mode),
    .gated_clk   (square_clk)
  );

  clock_gate u_u_gate (
    .clk         (clk),
    .enable      (hist_valid[1]),
    .test_enable (test_mode),
    .gated_clk   (u_clk)
  );

  always_ff @(posedge square_clk) begin
    square_re_low  <= magnitude_re * magnitude_re[7:0];
    square_re_high <= magnitude_re * magnitude_re[15:8];
    square_im_low  <= magnitude_im * magnitude_im[7:0];
    square_im_high <= magnitude_im * magnitude_im[15:8];
  end

  always_ff @(posedge u_clk) begin
    ctx_u <= 32'(square_re_low) + (32'(square_re_high) << 8) + 32'(square_im_low) + (32'(square_im_high) << 8);
  end

  // Reciprocal ports
  logic        recip_in_valid;
  logic [23:0] recip_x;
  logic        recip_out_valid;
  logic [23:0] recip_y;
  logic        recip_overflow;

  // Shared multiplier of magnitudes, one product a cycle, with beta's sign applied to the product
  logic [31:0]        mult_a;
  logic [23:0]        mult_b;
  logic               mult_negate;
  logic [1:0]         ua_index;
  logic [1:0]         ab_index;
  logic [1:0]         bre_index;
  logic [1:0]         bim_index;
  logic signed [15:0] beta_p_re;
  logic signed [15:0] beta_p_im;
  logic [16:0]        beta_mag_re;
  logic [16:0]        beta_mag_im;

  assign ua_index  = hist_index[T_UA-1];
  assign ab_index  = hist_index[T_AB-1];
  assign bre_index = hist_index[T_BRE-1];
  assign bim_index = hist_index[T_BIM-1];
  assign beta_p_re   = ctx_p_re[bre_index];
  assign beta_p_im   = ctx_p_im[bim_index];
  assign beta_mag_re = beta_p_re[15] ? 17'(-17'(beta_p_re)) : 17'(beta_p_re);
  assign beta_mag_im = beta_p_im[15] ? 17'(-17'(beta_p_im)) : 17'(beta_p_im);

  always_comb begin
    mult_a      = '0;
    mult_b      = '0;
    mult_negate = 1'b0;
    if (hist_valid[T_UR-1]) begin
      mult_a = ctx_u;
      mult_b = ctx_r;
    end else if (hist_valid[T_UA-1]) begin
      mult_a = ctx_u;
      mult_b = ctx_alpha[ua_index[0]];
    end else if (hist_valid[T_AB-1]) begin
      mult_a = 32'(ctx_alpha[ab_index[0]]);
      mult_b = recip_y;
    end else if (hist_valid[T_BRE-1]) begin
      mult_a      = 32'(beta_mag_re);
      mult_b      = ctx_b;
      mult_negate = beta_p_re[15];
    end else if (hist_valid[T_BIM-1]) begin
      mult_a      = 32'(beta_mag_im);
      mult_b      = ctx_b;
      mult_negate = !beta_p_im[15] && beta_p_im != '0;
    end
  end

  logic [40:0]        part_low;
  logic [39:0]        part_mid;
  logic [38:0]        part_high;
  logic               part_negate;
  logic signed [59:0] product;
  logic [59:0]        magnitude;

  assign magnitude = 60'(part_low) + (60'(part_mid) << 9) + (60'(part_high) << 17);

  // Clock the product stages only for the column's five products. A product is read only two cycles after
  // its operands, under the valid bit that selected them.
  logic part_enable;
  logic product_enable;
  logic part_clk;
  logic product_clk;

  assign part_enable    = hist_valid[T_UR-1] || hist_valid[T_UA-1] || hist_valid[T_AB-1] || hist_valid[T_BRE-1] || hist_valid[T_BIM-1];
  assign product_enable = hist_valid[T_UR] || hist_valid[T_UA] || hist_valid[T_AB] || hist_valid[T_BRE] || hist_valid[T_BIM];

  clock_gate u_part_gate (
    .clk         (clk),
    .enable      (part_enable),
    .test_enable (test_mode),
    .gated_clk   (part_clk)
  );

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_enable),
    .test_enable (test_mode),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge part_clk) begin
    part_low    <= mult_a * mult_b[8:0];
    part_mid    <= mult_a * mult_b[16:9];
    part_high   <= mult_a * mult_b[23:17];
    part_negate <= mult_negate;
  end

  always_ff @(posedge product_clk) begin
    product <= part_negate ? -$signed(magnitude) : $signed(magnitude);
  end

  // Running q and the new pivot
  logic [59:0] q_sum;
  logic [59:0] dnew_sum;
  logic [1:0]  dnew_index;

  assign q_sum      = 60'(q) + ((product + (60'd1 << 27)) >>> 28);
  assign dnew_index = hist_index[T_DNEW-1];
  assign dnew_sum   = 60'(ctx_d[dnew_index[0]]) + ((product + (60'd1 << 27)) >>> 28);

  logic q_load;
  logic q_clk;
  logic dnew_clk;

  assign q_load = column_start && column_first;

  clock_gate u_q_gate (
    .clk         (clk),
    .enable      (q_load || hist_valid[T_Q-1]),
    .test_enable (test_mode),
    .gated_clk   (q_clk)
  );

  clock_gate u_dnew_gate (
    .clk         (clk),
    .enable      (hist_valid[T_DNEW-1]),
    .test_enable (test_mode),
    .gated_clk   (dnew_clk)
  );

  always_ff @(posedge q_clk) begin
    if (q_load) begin
      q <= q_first;
    end else begin
      q <= (q_sum > 60'hFFFFFF) ? 24'hFFFFFF : q_sum[23:0];
    end
  end

  always_ff @(posedge dnew_clk) begin
    ctx_dnew <= (dnew_sum > 60'hFFFFFF) ? 24'hFFFFFF : dnew_sum[23:0];
  end

  // Reciprocal requests: alpha for the next column, then the new pivot's
  logic        alpha_request;
  logic        rnew_request;

  assign alpha_request = hist_valid[T_ALPHA_IN-1] & ~hist_last[T_ALPHA_IN-1];
  assign rnew_request  = hist_valid[T_RNEW_IN-1];

  always_comb begin
    recip_in_valid = recip_accept;
    recip_x        = recip_operand;
    if (alpha_request) begin
      recip_in_valid = 1'b1;
      recip_x        = q;
    end else if (rnew_request) begin
      recip_in_valid = 1'b1;
      recip_x        = ctx_dnew;
    end
  end

  reciprocal u_recip (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .in_valid  (recip_in_valid),
    .x         (recip_x),
    .out_valid (recip_out_valid),
    .y         (recip_y),
    .overflow  (recip_overflow)
  );

  // Standalone requests come back after the reciprocal's latency
  logic [7:0] request_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_pipe <= '0;
    end else if (flush) begin
      request_pipe <= '0;
    end else begin
      request_pipe <= {request_pipe[6:0], recip_accept};
    end
  end

  // Columns of a deletion keep the reciprocal first. A standalone request waits for a cycle with no column
  // input in it or two cycles either side, since the reciprocal's two products share one multiplier.
  logic [1:0] input_pipe;
  logic       input_ahead;

  assign input_ahead  = (hist_valid[T_ALPHA_IN-3] & ~hist_last[T_ALPHA_IN-3]) | hist_valid[T_RNEW_IN-3];
  assign recip_accept = recip_request & ~alpha_request & ~rnew_request & ~input_ahead & ~input_pipe[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_pipe <= '0;
    end else begin
      input_pipe <= {input_pipe[0], recip_in_valid};
    end
  end
  assign recip_valid  = request_pipe[7] & recip_out_valid;
  assign recip_result = recip_y;

  // Alpha of the next column, reciprocal of the new pivot, and b
  logic [1:0]  alpha_out_index;
  logic [59:0] b_sum;

  assign alpha_out_index = hist_index[T_ALPHA_OUT-1];
  assign b_sum           = (product + (60'd1 << 19)) >>> 20;

  logic alpha_out;
  logic b_clk;

  assign alpha_out = hist_valid[T_ALPHA_OUT-1] && !hist_last[T_ALPHA_OUT-1];

  // A reciprocal arriving for an entry wins over a first column's alpha
  for (genvar index = 0; index < 2; index++) begin : g_alpha_entry
    logic alpha_load;
    logic alpha_take;
    logic alpha_clk;
    logic [23:0] alpha_q;

    assign alpha_load = q_load && next_index[0] == 1'(index);
    assign alpha_take = alpha_out && alpha_out_index[0] != 1'(index);

    clock_gate u_alpha_gate (
      .clk         (clk),
      .enable      (alpha_load || alpha_take),
      .test_enable (test_mode),
      .gated_clk   (alpha_clk)
    );

    always_ff @(posedge alpha_clk) begin
      alpha_q <= alpha_take ? recip_y : alpha_first;
    end

    assign ctx_alpha[index] = alpha_q;
  end

  clock_gate u_b_gate (
    .clk         (clk),
    .enable      (hist_valid[T_B-1]),
    .test_enable (test_mode),
    .gated_clk   (b_clk)
  );

  always_ff @(posedge b_clk) begin
    ctx_b <= (b_sum > 60'hFFFFFF) ? 24'hFFFFFF : b_sum[23:0];
  end

  // Beta, both parts rounded and clamped
  logic signed [59:0] beta_sum;
  logic signed [15:0] beta_clamped;
  logic               beta_clamp;

  assign beta_sum = (product + (60'sd1 <<< 14)) >>> 15;

  always_comb begin
    beta_clamp   = 1'b1;
    beta_clamped = beta_sum[59] ? -16'sd32768 : 16'sd32767;
    if (beta_sum >= -60'sd32768 && beta_sum <= 60'sd32767) begin
      beta_clamp   = 1'b0;
      beta_clamped = beta_sum[15:0];
    end
  end

  logic beta_re_clk;
  logic beta_im_clk;

  clock_gate u_beta_re_gate (
    .clk         (clk),
    .enable      (hist_valid[T_BETA_RE-1]),
    .test_enable (test_mode),
    .gated_clk   (beta_re_clk)
  );

  clock_gate u_beta_im_gate (
    .clk         (clk),
    .enable      (hist_valid[T_BETA_IM-1]),
    .test_enable (test_mode),
    .gated_clk   (beta_im_clk)
  );

  always_ff @(posedge beta_re_clk) begin
    beta_re <= beta_clamped;
  end

  always_ff @(posedge beta_im_clk) begin
    beta_im <= beta_clamped;
  end

  // Outputs
  assign new_pivot_valid      = hist_valid[T_PIVOT_OUT-1];
  assign new_pivot            = ctx_dnew;
  assign new_reciprocal_valid = hist_valid[T_AB-1];
  assign new_reciprocal       = recip_y;
  assign beta_valid           = hist_valid[T_BETA_OUT-1];

  // Saturation anywhere in the column or in a standalone reciprocal
  always_comb begin
    overflow = 1'b0;
    if (hist_valid[T_Q-1] && q_sum > 60'hFFFFFF) begin
      overflow = 1'b1;
    end
    if (hist_valid[T_DNEW-1] && dnew_sum > 60'hFFFFFF) begin
      overflow = 1'b1;
    end
    if (hist_valid[T_B-1] && b_sum > 60'hFFFFFF) begin
      overflow = 1'b1;
    end
    if ((hist_valid[T_BETA_RE-1] || hist_valid[T_BETA_IM-1]) && beta_clamp) begin
      overflow = 1'b1;
    end
    if (recip_out_valid && recip_overflow) begin
      overflow = 1'b1;
    end
  end

endmodule
