// Pivot reciprocal

module reciprocal (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        in_valid,
  input  logic [23:0] x,
  output logic        out_valid,
  output logic [23:0] y,
  output logic        overflow
);

  localparam int LATENCY = 8;

  // Seed table floor(2^22 / (64 + k) + 1/2), entries k and k + 1
  function automatic logic [16:0] seed(input logic [6:0] k);
    logic [16:0] value;
    case (k)
      7'd0:  value = 17'd65536;
      7'd1:  value = 17'd64528;
      7'd2:  value = 17'd63550;
      7'd3:  value = 17'd62602;
      7'd4:  value = 17'd61681;
      7'd5:  value = 17'd60787;
      7'd6:  value = 17'd59919;
      7'd7:  value = 17'd59075;
      7'd8:  value = 17'd58254;
      7'd9:  value = 17'd57456;
      7'd10: value = 17'd56680;
      7'd11: value = 17'd55924;
      7'd12: value = 17'd55188;
      7'd13: value = 17'd54471;
      7'd14: value = 17'd53773;
      7'd15: value = 17'd53092;
      7'd16: value = 17'd52429;
      7'd17: value = 17'd51782;
      7'd18: value = 17'd51150;
      7'd19: value = 17'd50534;
      7'd20: value = 17'd49932;
      7'd21: value = 17'd49345;
      7'd22: value = 17'd48771;
      7'd23: value = 17'd48210;
      7'd24: value = 17'd47663;
      7'd25: value = 17'd47127;
      7'd26: value = 17'd46603;
      7'd27: value = 17'd46091;
      7'd28: value = 17'd45590;
      7'd29: value = 17'd45100;
      7'd30: value = 17'd44620;
      7'd31: value = 17'd44151;
      7'd32: value = 17'd43691;
      7'd33: value = 17'd43240;
      7'd34: value = 17'd42799;
      7'd35: value = 17'd42367;
      7'd36: value = 17'd41943;
      7'd37: value = 17'd41528;
      7'd38: value = 17'd41121;
      7'd39: value = 17'd40721;
      7'd40: value = 17'd40330;
      7'd41: value = 17'd39946;
      7'd42: value = 17'd39569;
      7'd43: value = 17'd39199;
      7'd44: value = 17'd38836;
      7'd45: value = 17'd38480;
      7'd46: value = 17'd38130;
      7'd47: value = 17'd37787;
      7'd48: value = 17'd37449;
      7'd49: value = 17'd37118;
      7'd50: value = 17'd36792;
      7'd51: value = 17'd36472;
      7'd52: value = 17'd36158;
      7'd53: value = 17'd35849;
      7'd54: value = 17'd35545;
      7'd55: value = 17'd35246;
      7'd56: value = 17'd34953;
      7'd57: value = 17'd34664;
      7'd58: value = 17'd34380;
      7'd59: value = 17'd34100;
      7'd60: value = 17'd33825;
      7'd61: value = 17'd33554;
      7'd62: value = 17'd33288;
      7'd63: value = 17'd33026;
      default: value = 17'd32768;
    endcase
    return value;
  endfunction

  // Clock each stage only when it takes a valid operand. Every stage is read at the edge right after its
  // load, so the stages that share a gate may also load on their neighbour's cycles.
  logic [LATENCY-1:0] valid_pipe;
  logic               s1_clk;
  logic               s2_clk;
  logic               s3_clk;
  logic               product_clk;
  logic               s5_clk;
  logic               s7_clk;
  logic               out_clk;

  clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (test_mode),
    .gated_clk   (s1_clk)
  );

  clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (valid_pipe[0]),
    .test_enable (test_mode),
    .gated_clk   (s2_clk)
  );

  clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (valid_pipe[1]),
    .test_enable (test_mode),
    .gated_clk   (s3_clk)
  );

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (valid_pipe[2] | valid_pipe[4]),
    .test_enable (test_mode),
    .gated_clk   (product_clk)
  );

  clock_gate u_s5_gate (
    .clk         (clk),
    .enable      (valid_pipe[3]),
    .test_enable (test_mode),
    .gated_clk   (s5_clk)
  );

  clock_gate u_s7_gate (
    .clk         (clk),
    .enable      (valid_pipe[5]),
    .test_enable (test_mode),
    .gated_clk   (s7_clk)
  );

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (valid_pipe[6]),
    .test_enable (test_mode),
    .gated_clk   (out_clk)
  );

  // Stage 1: normalize so that bit 23 is set
  logic [4:0]  leading;
  logic [23:0] normalized;
  logic        zero;

  always_comb begin
    leading = 5'd0;
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      if (x[bit_index]) begin
        leading = 5'(bit_index);
      end
    end
  end

  assign normalized = x << (5'd23 - leading);
  assign zero       = (x == 24'd0);

  logic [23:0] s1_m;
  logic [4:0]  s1_e;
  logic        s1_zero;

  always_ff @(posedge s1_clk) begin
    s1_m    <= normalized;
    s1_e    <= leading;
    s1_zero <= zero;
  end

  // Stage 2: table entries and fraction
  logic [16:0] s2_base;
  logic [9:0]  s2_step;
  logic [7:0]  s2_fraction;
  logic [23:0] s2_m;
  logic [4:0]  s2_e;
  logic        s2_zero;
  logic [16:0] entry_low;
  logic [16:0] entry_high;

  assign entry_low  = seed({1'b0, s1_m[22:17]});
  assign entry_high = seed({1'b0, s1_m[22:17]} + 7'd1);

  always_ff @(posedge s2_clk) begin
    s2_base     <= entry_low;
    s2_step     <= 10'(entry_low - entry_high);
    s2_fraction <= s1_m[16:9];
    s2_m        <= s1_m;
    s2_e        <= s1_e;
    s2_zero     <= s1_zero;
  end

  // Stage 3: interpolated seed y0
  logic [17:0] slope;
  logic [16:0] s3_y0;
  logic [23:0] s3_m;
  logic [4:0]  s3_e;
  logic        s3_zero;

  assign slope = 18'(s2_step * s2_fraction) + 18'd128;

  always_ff @(posedge s3_clk) begin
    s3_y0   <= s2_base - 17'(slope[17:8]);
    s3_m    <= s2_m;
    s3_e    <= s2_e;
    s3_zero <= s2_zero;
  end

  // One multiplier forms m * y0 for stage 4 and err * y0 for stage 6. Inputs never come exactly two
  // cycles apart, so at most one of the two products is due in any cycle.
  logic [23:0]        product_a;
  logic [16:0]        product_b;
  logic [32:0]        part_low;
  logic [31:0]        part_high;
  logic [23:0]        s5_err;
  logic [16:0]        s5_y0;

  assign product_a = valid_pipe[2] ? s3_m : s5_err;
  assign product_b = valid_pipe[2] ? s3_y0 : s5_y0;

  always_ff @(posedge product_clk) begin
    part_low  <= product_a * product_b[8:0];
    part_high <= product_a * product_b[16:9];
  end

  a_one_product: assert property (@(posedge clk) disable iff (!rst_n) !(valid_pipe[2] && valid_pipe[4]))
    else $error("reciprocal: two inputs two cycles apart");

  // Stage 4: m * y0 in two halves
  logic [16:0] s4_y0;
  logic [4:0]  s4_e;
  logic        s4_zero;

  always_ff @(posedge product_clk) begin
    s4_y0   <= s3_y0;
    s4_e    <= s3_e;
    s4_zero <= s3_zero;
  end

  // Stage 5: Newton error term
  logic [41:0] product;
  logic [41:0] residual;
  logic [4:0]  s5_e;
  logic        s5_zero;

  assign product  = 42'(part_low) + (42'(part_high) << 9);
  assign residual = (42'd1 << 40) - product;

  always_ff @(posedge s5_clk) begin
    s5_err  <= residual[39:16];
    s5_y0   <= s4_y0;
    s5_e    <= s4_e;
    s5_zero <= s4_zero;
  end

  // Stage 6: err * y0 in two halves
  logic [4:0]  s6_e;
  logic        s6_zero;

  always_ff @(posedge product_clk) begin
    s6_e    <= s5_e;
    s6_zero <= s5_zero;
  end

  // Stage 7: refined y1
  logic [41:0] refined;
  logic [24:0] s7_y1;
  logic [4:0]  s7_e;
  logic        s7_zero;

  assign refined = 42'(part_low) + (42'(part_high) << 9) + (42'd1 << 16);

  always_ff @(posedge s7_clk) begin
    s7_y1   <= refined[41:17];
    s7_e    <= s6_e;
    s7_zero <= s6_zero;
  end

  // Stage 8: scale by 2^(13 - e) and clamp
  logic [37:0] widened;
  logic [24:0] narrowed;
  logic [4:0]  right_shift;
  logic        clamp;
  logic [23:0] scaled;

  assign right_shift = s7_e - 5'd13;
  assign widened     = 38'(s7_y1) << (5'd13 - s7_e);
  assign narrowed    = 25'((26'(s7_y1) + (26'd1 << (right_shift - 5'd1))) >> right_shift);

  always_comb begin
    if (s7_e <= 5'd13) begin
      clamp  = (widened[37:24] != '0);
      scaled = widened[23:0];
    end else begin
      clamp  = narrowed[24];
      scaled = narrowed[23:0];
    end
  end

  always_ff @(posedge out_clk) begin
    y        <= (clamp | s7_zero) ? 24'hFFFFFF : scaled;
    overflow <= clamp | s7_zero;
  end

  // Valid pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[LATENCY-2:0], in_valid};
    end
  end

  assign out_valid = valid_pipe[LATENCY-1];

endmodule
