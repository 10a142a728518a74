// Dawsonite-VPC precoder update engine

module dawsonite_vpc #(
  parameter int LANES = 3
) (
  input  logic         clk,
  input  logic         aclk,
  input  logic         rst_n,
  input  logic         aresetn,

  input  logic [127:0] mat_tdata,
  input  logic         mat_tvalid,
  input  logic         mat_tlast,
  output logic         mat_tready,

  output logic [127:0] coef_tdata,
  output logic [1:0]   coef_tuser,
  output logic         coef_tvalid,
  output logic         coef_tlast,
  input  logic         coef_tready,

  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         trst_n,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic test_mode;
  logic core_clk;
  logic axi_clk;
  logic core_rst_n;
  logic axi_rst_n;
  logic tap_rst_n;

  // Clock roots: tck drives every tree in test mode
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

  // Reset synchronizers, one a domain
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

  // The TAP must keep test_mode while in test, so its reset is never held by it
  reset_sync u_tap_reset_sync (
    .clk         (tck),
    .rst_async_n (trst_n),
    .test_mode   (1'b0),
    .rst_sync_n  (tap_rst_n)
  );

  // Clear the BIST result only while rst_n and trst_n are both asserted, as at
  // power-up, so that either reset alone keeps it for the TAP to read
  logic result_rst_n;

  reset_sync u_result_reset_sync (
    .clk         (core_clk),
    .rst_async_n (rst_n | trst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (result_rst_n)
  );

  // Register bus, clk domain
  logic         reg_valid;
  logic         reg_write;
  logic [11:2]  reg_addr;
  logic [31:0]  reg_wdata;
  logic [3:0]   reg_wstrb;
  logic [31:0]  reg_rdata;
  logic         reg_error;

  axi_lite_slave u_axi (
    .aclk          (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .clk           (core_clk),
    .core_rst_n    (core_rst_n),
    .core_rst_async_n (rst_n),
    .test_mode     (test_mode),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .reg_valid     (reg_valid),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_wstrb     (reg_wstrb),
    .reg_rdata     (reg_rdata),
    .reg_error     (reg_error)
  );

  // Matrix and coefficient streams
  logic         in_valid;
  logic [127:0] in_data;
  logic [3:0]   in_index;
  logic         in_last;
  logic         in_ready;
  logic         in_flush;
  logic         in_frame_error;

  stream_in u_stream_in (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .mat_tdata   (mat_tdata),
    .mat_tvalid  (mat_tvalid),
    .mat_tlast   (mat_tlast),
    .mat_tready  (mat_tready),
    .beat_valid  (in_valid),
    .beat_data   (in_data),
    .beat_index  (in_index),
    .beat_last   (in_last),
    .beat_ready  (in_ready),
    .flush       (in_flush),
    .frame_error (in_frame_error)
  );

  logic         out_valid;
  logic [127:0] out_data;
  logic         out_last;
  logic [1:0]   out_user;
  logic         out_ready;

  stream_out u_stream_out (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .beat_valid  (out_valid),
    .beat_data   (out_data),
    .beat_last   (out_last),
    .beat_user   (out_user),
    .beat_ready  (out_ready),
    .coef_tdata  (coef_tdata),
    .coef_tuser  (coef_tuser),
    .coef_tvalid (coef_tvalid),
    .coef_tlast  (coef_tlast),
    .coef_tready (coef_tready)
  );

  // Factor store with memory BIST
  logic         store_read;
  logic         store_write;
  logic [8:0]   store_address;
  logic [639:0] store_write_data;
  logic [639:0] store_read_data;
  logic         store_read_valid;
  logic         bist_start;
  logic         bist_running;
  logic         bist_done;
  logic [9:0]   bist_fail;

  factor_store u_store (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .result_rst_n (result_rst_n),
    .test_mode    (test_mode),
    .read         (store_read),
    .write        (store_write),
    .address      (store_address),
    .write_data   (store_write_data),
    .read_data    (store_read_data),
    .read_valid   (store_read_valid),
    .bist_start   (bist_start),
    .bist_running (bist_running),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail)
  );

  // Test access port
  logic bist_request_tck;
  logic bist_request;
  logic bist_busy;

  tap_ctrl u_tap (
    .tck          (tck),
    .tap_rst_n    (tap_rst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .test_mode    (test_mode),
    .bist_request (bist_request_tck),
    .bist_busy    (bist_busy),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail)
  );

  // Reset to 1, as the sequencer's copy is, so that a core reset makes no rising edge
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_bist_request_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .data_in  (bist_request_tck),
    .data_out (bist_request)
  );

  // Pass control and arithmetic
  sequencer #(
    .LANES (LANES)
  ) u_seq (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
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
    .in_frame_error   (in_frame_error),
    .out_valid        (out_valid),
    .out_data         (out_data),
    .out_last         (out_last),
    .out_user         (out_user),
    .out_ready        (out_ready),
    .out_pending      (coef_tvalid),
    .store_read       (store_read),
    .store_write      (store_write),
    .store_address    (store_address),
    .store_write_data (store_write_data),
    .store_read_data  (store_read_data),
    .store_read_valid (store_read_valid),
    .bist_request     (bist_request),
    .bist_start       (bist_start),
    .bist_running     (bist_running),
    .bist_done        (bist_done),
    .bist_busy        (bist_busy)
  );

  // Chains are stitched after placement
  assign scan_out = 8'h00;

endmodule
