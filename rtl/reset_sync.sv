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
  assign rst_sync_n = test_mode ? rst_async_n : stage2;

endmodule
