// BIST grant against its mutated copy

module bist_grant_miter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         result_rst_n,
  input  logic         test_mode,
  input  logic         reg_valid,
  input  logic         reg_write,
  input  logic [11:2]  reg_addr,
  input  logic [31:0]  reg_wdata,
  input  logic [3:0]   reg_wstrb,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic [3:0]   in_index,
  input  logic         in_last,
  input  logic         in_frame_error,
  input  logic         out_ready,
  input  logic         out_pending,
  input  logic [639:0] store_read_data,
  input  logic         store_read_valid,
  input  logic         bist_request,
  input  logic         busy,
  input  logic         start_accept
);

  // The proof script drives both sides' busy and start_accept from the two inputs above,
  // and ties frozen_blocking and mutated_blocking to each side's bist_blocking

  logic [3:0] steps = 4'd0;

  // Count the steps of the first reset
  always @(posedge clk) begin
    if (steps != 4'd15) begin
      steps <= steps + 4'd1;
    end
  end

  // Build both sides, each sequencer with its own BIST controller
  logic        frozen_start;
  logic        frozen_busy;
  logic        frozen_blocking;
  logic [25:0] frozen_bist;

  sequencer u_frozen (
    .reg_rdata        (),
    .reg_error        (),
    .in_ready         (),
    .in_flush         (),
    .out_valid        (),
    .out_data         (),
    .out_last         (),
    .out_user         (),
    .store_read       (),
    .store_write      (),
    .store_address    (),
    .store_write_data (),
    .bist_start       (frozen_start),
    .bist_running     (frozen_bist[0]),
    .bist_done        (frozen_bist[1]),
    .bist_busy        (frozen_busy),
    .*
  );

  mbist_ctrl u_frozen_mbist (
    .clk          (clk),
    .rst_n        (rst_n),
    .result_rst_n (result_rst_n),
    .start        (frozen_start),
    .running      (frozen_bist[0]),
    .done         (frozen_bist[1]),
    .starting     (frozen_bist[2]),
    .pair_enable  (frozen_bist[7:3]),
    .pair_access  (frozen_bist[12:8]),
    .write        (frozen_bist[13]),
    .read         (frozen_bist[14]),
    .address      (frozen_bist[23:15]),
    .data_even    (frozen_bist[24]),
    .data_odd     (frozen_bist[25])
  );

  logic        mutated_start;
  logic        mutated_busy;
  logic        mutated_blocking;
  logic [25:0] mutated_bist;

  sequencer_mutated u_mutated (
    .reg_rdata        (),
    .reg_error        (),
    .in_ready         (),
    .in_flush         (),
    .out_valid        (),
    .out_data         (),
    .out_last         (),
    .out_user         (),
    .store_read       (),
    .store_write      (),
    .store_address    (),
    .store_write_data (),
    .bist_start       (mutated_start),
    .bist_running     (mutated_bist[0]),
    .bist_done        (mutated_bist[1]),
    .bist_busy        (mutated_busy),
    .*
  );

  mbist_ctrl u_mutated_mbist (
    .clk          (clk),
    .rst_n        (rst_n),
    .result_rst_n (result_rst_n),
    .start        (mutated_start),
    .running      (mutated_bist[0]),
    .done         (mutated_bist[1]),
    .starting     (mutated_bist[2]),
    .pair_enable  (mutated_bist[7:3]),
    .pair_access  (mutated_bist[12:8]),
    .write        (mutated_bist[13]),
    .read         (mutated_bist[14]),
    .address      (mutated_bist[23:15]),
    .data_even    (mutated_bist[24]),
    .data_odd     (mutated_bist[25])
  );

  // Hold reset for the first eight steps, then compare the grant's outputs at every step
  always @* begin
    if (steps < 4'd8) begin
      assume (!rst_n);
    end else begin
      assert (frozen_start == mutated_start);
      assert (frozen_busy == mutated_busy);
      assert (frozen_blocking == mutated_blocking);
      assert (frozen_bist == mutated_bist);
    end
  end

endmodule
