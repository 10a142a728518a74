// AXI side with aclk at half clk

module axi_side (
  input  logic        source_clk,
  input  logic        tck,
  input  logic        rst_n,
  input  logic        aresetn,
  input  logic        test_mode,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        reg_valid,
  output logic        reg_write,
  output logic [11:2] reg_addr,
  output logic [31:0] reg_wdata,
  output logic [3:0]  reg_wstrb,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  logic [1:0] phase;
  logic       clk;
  logic       aclk;
  logic       core_clk;
  logic       axi_clk;
  logic       core_rst_n;
  logic       axi_rst_n;

  // Divide the source clock so that every aclk rise meets a clk rise.
  // The divider has no reset: the job couples its power-up value between
  // the two designs, and the resets are free against either phase.
  always_ff @(posedge source_clk) begin
    phase <= phase + 2'd1;
  end

  assign clk  = ~phase[0];
  assign aclk = phase[1];

  // Roots and reset synchronizers as at the top
  clock_mux u_core_clock_mux (
    .clk_func    (clk),
    .clk_test    (tck),
    .select_test (test_mode),
    .clk_out     (core_clk)
  );

  clock_mux u_axi_clock_mux (
    .clk_func    (aclk),
    .clk_test    (tck),
    .select_test (test_mode),
    .clk_out     (axi_clk)
  );

  reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .rst_async_n (rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (core_rst_n)
  );

  reset_sync u_axi_reset_sync (
    .clk         (axi_clk),
    .rst_async_n (aresetn),
    .test_mode   (test_mode),
    .rst_sync_n  (axi_rst_n)
  );

  axi_lite_slave u_axi (
    .aclk             (axi_clk),
    .axi_rst_n        (axi_rst_n),
    .clk              (core_clk),
    .core_rst_n       (core_rst_n),
    .core_rst_async_n (rst_n),
    .test_mode        (test_mode),
    .*
  );

endmodule
