// Matrix stream input

module stream_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic [127:0] mat_tdata,
  input  logic         mat_tvalid,
  input  logic         mat_tlast,
  output logic         mat_tready,

  output logic         beat_valid,
  output logic [127:0] beat_data,
  output logic [3:0]   beat_index,
  output logic         beat_last,
  input  logic         beat_ready,

  input  logic         flush,
  output logic         frame_error
);

  logic         ready_q;
  logic         accept;

  logic         main_valid;
  logic [127:0] main_data;
  logic         main_last;
  logic         skid_valid;
  logic [127:0] skid_data;
  logic         skid_last;
  logic         main_advance;
  logic         main_valid_next;
  logic         skid_valid_next;
  logic         main_load;
  logic         skid_clk;
  logic         main_clk;

  logic         slice_valid;
  logic [127:0] slice_data;
  logic [3:0]   slice_index;
  logic         slice_last;
  logic         slice_space;
  logic         transfer;
  logic         slice_clk;

  logic [3:0]   count;
  logic         misframed;
  logic         frame_error_q;

  assign accept = mat_tvalid & ready_q;

  // Track the edge skid buffer and its registered ready
  assign slice_space     = ~slice_valid | beat_ready;
  assign main_advance    = ~main_valid | slice_space;
  assign main_valid_next = main_advance ? (skid_valid | accept) : 1'b1;
  assign skid_valid_next = main_advance ? 1'b0 : (skid_valid | accept);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q    <= 1'b0;
    end else if (flush) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q    <= 1'b1;
    end else begin
      main_valid <= main_valid_next;
      skid_valid <= skid_valid_next;
      ready_q    <= beat_ready & ~skid_valid_next;
    end
  end

  // Capture port data straight into the skid and main registers
  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (ready_q),
    .test_enable (test_mode),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_data <= '0;
      skid_last <= 1'b0;
    end else begin
      skid_data <= mat_tdata;
      skid_last <= mat_tlast;
    end
  end

  // Load the main register only as a beat enters it. Its contents are read
  // only while main_valid is set, which takes an edge with this enable set,
  // and stays set only while main_advance is low and the register holds.
  assign main_load = main_advance & (skid_valid | ready_q);

  clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load),
    .test_enable (test_mode),
    .gated_clk   (main_clk)
  );

  always_ff @(posedge main_clk or negedge rst_n) begin
    if (!rst_n) begin
      main_data <= '0;
      main_last <= 1'b0;
    end else begin
      main_data <= skid_valid ? skid_data : mat_tdata;
      main_last <= skid_valid ? skid_last : mat_tlast;
    end
  end

  // Check framing as a beat enters the slice
  assign transfer  = main_valid & slice_space;
  assign misframed = main_last ^ (count == 4'd15);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count         <= 4'd0;
      frame_error_q <= 1'b0;
      slice_valid   <= 1'b0;
    end else if (flush) begin
      count         <= 4'd0;
      frame_error_q <= 1'b0;
      slice_valid   <= 1'b0;
    end else begin
      frame_error_q <= transfer & misframed;
      if (transfer) begin
        count <= (main_last | misframed) ? 4'd0 : count + 4'd1;
      end
      if (slice_space) begin
        slice_valid <= main_valid & ~misframed;
      end
    end
  end

  // Load the register slice toward the hub
  clock_gate u_slice_gate (
    .clk         (clk),
    .enable      (transfer),
    .test_enable (test_mode),
    .gated_clk   (slice_clk)
  );

  always_ff @(posedge slice_clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_data  <= '0;
      slice_index <= 4'd0;
      slice_last  <= 1'b0;
    end else begin
      slice_data  <= main_data;
      slice_index <= count;
      slice_last  <= main_last;
    end
  end

  assign mat_tready  = ready_q;
  assign beat_valid  = slice_valid;
  assign beat_data   = slice_data;
  assign beat_index  = slice_index;
  assign beat_last   = slice_last;
  assign frame_error = frame_error_q;

  a_skid_behind_main: assert property (
    @(posedge clk) disable iff (!rst_n)
    skid_valid |-> main_valid && !ready_q
  ) else $error("stream_in: skid register full while main is empty or the port is ready");

  a_beat_held: assert property (
    @(posedge clk) disable iff (!rst_n)
    beat_valid && !beat_ready && !flush |=> beat_valid && $stable(beat_data) && $stable(beat_index)
  ) else $error("stream_in: beat changed while stalled");

endmodule
