// AXI side against its mutated copy

module mutant_miter (
`ifdef FREE_CLOCKS
  input  logic        clk,
  input  logic        aclk,
`endif
`ifdef TEST_MODE_INPUT
  input  logic        test_mode,
`endif
  input  logic        rst_n,
  input  logic        aresetn,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  input  logic        s_axi_rready,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  logic [1:0]  phase = 2'd0;
  logic [3:0]  steps = 4'd0;
  logic [88:0] frozen_out;
  logic [88:0] mutated_out;

  // Step the phase and count the steps of the first reset
  always @($global_clock) begin
    phase <= phase + 2'd1;
    if (steps != 4'd15) begin
      steps <= steps + 4'd1;
    end
  end

  // Divide the phase so that every aclk rise meets a clk rise
`ifndef FREE_CLOCKS
  logic clk;
  logic aclk;

  assign clk  = ~phase[0];
  assign aclk = phase[1];
`endif

  // Test mode, a free input that changes only while both resets are asserted
  // (specification, "Clocks, resets and modes"), or functional mode alone.
  // In test mode both trees take the test clock, here at clk's rate.
`ifdef TEST_MODE_INPUT
  logic last_test_mode = 1'b0;

  always @($global_clock) begin
    last_test_mode <= test_mode;
  end

  always @* begin
    if (test_mode != last_test_mode) begin
      assume (!rst_n && !aresetn);
    end
  end
`else
  logic test_mode;

  assign test_mode = 1'b0;
`endif

  // Build both sides as the top connects them
  logic frozen_core_clk;
  logic frozen_axi_clk;
  logic frozen_core_rst_n;
  logic frozen_axi_rst_n;

  clock_mux u_frozen_core_clock_mux (.clk_func(clk), .clk_test(clk), .select_test(test_mode), .clk_out(frozen_core_clk));
  clock_mux u_frozen_axi_clock_mux (.clk_func(aclk), .clk_test(clk), .select_test(test_mode), .clk_out(frozen_axi_clk));
  reset_sync u_frozen_core_reset_sync (.clk(frozen_core_clk), .rst_async_n(rst_n), .test_mode(test_mode), .rst_sync_n(frozen_core_rst_n));
  reset_sync u_frozen_axi_reset_sync (.clk(frozen_axi_clk), .rst_async_n(aresetn), .test_mode(test_mode), .rst_sync_n(frozen_axi_rst_n));

  axi_lite_slave u_frozen (
    .aclk             (frozen_axi_clk),
    .axi_rst_n        (frozen_axi_rst_n),
    .clk              (frozen_core_clk),
    .core_rst_n       (frozen_core_rst_n),
    .core_rst_async_n (rst_n),
    .test_mode        (test_mode),
    .s_axi_awready    (frozen_out[0]),
    .s_axi_wready     (frozen_out[1]),
    .s_axi_bresp      (frozen_out[3:2]),
    .s_axi_bvalid     (frozen_out[4]),
    .s_axi_arready    (frozen_out[5]),
    .s_axi_rdata      (frozen_out[37:6]),
    .s_axi_rresp      (frozen_out[39:38]),
    .s_axi_rvalid     (frozen_out[40]),
    .reg_valid        (frozen_out[41]),
    .reg_write        (frozen_out[42]),
    .reg_addr         (frozen_out[52:43]),
    .reg_wdata        (frozen_out[84:53]),
    .reg_wstrb        (frozen_out[88:85]),
    .*
  );

  logic mutated_core_clk;
  logic mutated_axi_clk;
  logic mutated_core_rst_n;
  logic mutated_axi_rst_n;

  clock_mux_mutated u_mutated_core_clock_mux (.clk_func(clk), .clk_test(clk), .select_test(test_mode), .clk_out(mutated_core_clk));
  clock_mux_mutated u_mutated_axi_clock_mux (.clk_func(aclk), .clk_test(clk), .select_test(test_mode), .clk_out(mutated_axi_clk));
  reset_sync_mutated u_mutated_core_reset_sync (.clk(mutated_core_clk), .rst_async_n(rst_n), .test_mode(test_mode), .rst_sync_n(mutated_core_rst_n));
  reset_sync_mutated u_mutated_axi_reset_sync (.clk(mutated_axi_clk), .rst_async_n(aresetn), .test_mode(test_mode), .rst_sync_n(mutated_axi_rst_n));

  axi_lite_slave_mutated u_mutated (
    .aclk             (mutated_axi_clk),
    .axi_rst_n        (mutated_axi_rst_n),
    .clk              (mutated_core_clk),
    .core_rst_n       (mutated_core_rst_n),
    .core_rst_async_n (rst_n),
    .test_mode        (test_mode),
    .s_axi_awready    (mutated_out[0]),
    .s_axi_wready     (mutated_out[1]),
    .s_axi_bresp      (mutated_out[3:2]),
    .s_axi_bvalid     (mutated_out[4]),
    .s_axi_arready    (mutated_out[5]),
    .s_axi_rdata      (mutated_out[37:6]),
    .s_axi_rresp      (mutated_out[39:38]),
    .s_axi_rvalid     (mutated_out[40]),
    .reg_valid        (mutated_out[41]),
    .reg_write        (mutated_out[42]),
    .reg_addr         (mutated_out[52:43]),
    .reg_wdata        (mutated_out[84:53]),
    .reg_wstrb        (mutated_out[88:85]),
    .*
  );

  // Hold both resets for the first eight steps, then compare every output at every step
  always @* begin
    if (steps < 4'd8) begin
      assume (!rst_n && !aresetn);
    end else begin
      assert (frozen_out == mutated_out);
    end
  end

endmodule
