// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic hold_n;
  logic stage1;
  logic stage2;

  // Hold in reset during test, so that leaving test mode passes through a reset
  assign hold_n = rst_async_n & ~test_mode;

  always_ff @(posedge clk or negedge hold_n) begin
    if (!hold_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan flops take the reset port directly in test mode
  // A kept cell, so that synthesis cannot merge the port into the logic
  // behind the synchronizer, where case analysis on test_mode no longer
  // blocks it in functional mode.
  sg13g2_mux2_1 u_mux (
    .A0 (stage2),
    .A1 (rst_async_n),
    .S  (test_mode),
    .X  (rst_sync_n)
  );

endmodule
