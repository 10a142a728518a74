// Coefficient stream output

module stream_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic         beat_last,
  input  logic [1:0]   beat_user,
  output logic         beat_ready,

  output logic [127:0] coef_tdata,
  output logic [1:0]   coef_tuser,
  output logic         coef_tvalid,
  output logic         coef_tlast,
  input  logic         coef_tready
);

  logic         main_valid;
  logic [127:0] main_data;
  logic         main_last;
  logic [1:0]   main_user;
  logic         skid_valid;
  logic [127:0] skid_data;
  logic         skid_last;
  logic [1:0]   skid_user;
  logic         accept;
  logic         main_advance;
  logic         main_pending;
  logic         skid_clk;
  logic         main_clk;

  // The skid register is empty whenever the sequencer may send
  assign beat_ready   = ~skid_valid;
  assign accept       = beat_valid & ~skid_valid;
  assign main_advance = ~main_valid | coef_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (main_advance) begin
        main_valid <= skid_valid | accept;
        skid_valid <= 1'b0;
      end else if (accept) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // Park a beat in the skid register while the output stalls
  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_mode),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_data <= '0;
      skid_last <= 1'b0;
      skid_user <= 2'b00;
    end else begin
      skid_data <= beat_data;
      skid_last <= beat_last;
      skid_user <= beat_user;
    end
  end

  // Drive the port from the main register, clocked only while a beat waits
  // for it, so that between beats the port keeps the last beat. coef_tready
  // stays out of the gate's enable and selects the hold below, because a
  // gate's clock arrives ahead of the port registers' and would then sit on
  // the port's path.
  assign main_pending = skid_valid | beat_valid | ~rst_n;

  clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_pending),
    .test_enable (test_mode),
    .gated_clk   (main_clk)
  );

  // Clear the beat at the first clk edge of a core reset, not at once.
  // coef_tvalid alone falls with the reset, so a beat that the consumer
  // takes as the reset asserts is always whole.
  always_ff @(posedge main_clk) begin
    if (!rst_n) begin
      main_data <= '0;
      main_last <= 1'b0;
      main_user <= 2'b00;
    end else if (main_advance) begin
      main_data <= skid_valid ? skid_data : beat_data;
      main_last <= skid_valid ? skid_last : beat_last;
      main_user <= skid_valid ? skid_user : beat_user;
    end
  end

  assign coef_tvalid = main_valid;
  assign coef_tdata  = main_data;
  assign coef_tlast  = main_last;
  assign coef_tuser  = main_user;

  a_skid_behind_main: assert property (
    @(posedge clk) disable iff (!rst_n)
    skid_valid |-> main_valid
  ) else $error("stream_out: skid holds a beat while the output is empty");

  a_output_held: assert property (
    @(posedge clk) disable iff (!rst_n)
    coef_tvalid && !coef_tready |=> coef_tvalid && $stable(coef_tdata) && $stable(coef_tlast) && $stable(coef_tuser)
  ) else $error("stream_out: output beat changed while stalled");

endmodule
