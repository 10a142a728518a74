// Stream buffer unit test

`timescale 1ns / 1ps

module stream_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   errors = 0;

  always #4.348 clk = ~clk;

  // Matrix stream input
  logic [127:0] mat_tdata = '0;
  logic         mat_tvalid = 1'b0;
  logic         mat_tlast = 1'b0;
  logic         mat_tready;
  logic         in_valid;
  logic [127:0] in_data;
  logic [3:0]   in_index;
  logic         in_last;
  logic         in_ready = 1'b0;
  logic         flush = 1'b0;
  logic         frame_error;

  stream_in u_in (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .mat_tdata   (mat_tdata),
    .mat_tvalid  (mat_tvalid),
    .mat_tlast   (mat_tlast),
    .mat_tready  (mat_tready),
    .beat_valid  (in_valid),
    .beat_data   (in_data),
    .beat_index  (in_index),
    .beat_last   (in_last),
    .beat_ready  (in_ready),
    .flush       (flush),
    .frame_error (frame_error)
  );

  // Coefficient stream output
  logic         out_valid = 1'b0;
  logic [127:0] out_data = '0;
  logic         out_last = 1'b0;
  logic [1:0]   out_user = 2'b00;
  logic         out_ready;
  logic [127:0] coef_tdata;
  logic [1:0]   coef_tuser;
  logic         coef_tvalid;
  logic         coef_tlast;
  logic         coef_tready = 1'b0;

  stream_out u_out (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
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

  // Source and sink settings
  int source_rate = 100;
  int sink_rate = 100;
  logic [127:0] expected_data[$];
  logic [3:0]   expected_index[$];
  logic         expected_last[$];
  int           received = 0;
  int           frame_errors = 0;

  function automatic logic [127:0] pattern(int number);
    return {4{32'(number) ^ 32'h5A5A_0000}};
  endfunction

  task automatic check(bit condition, string message);
    if (!condition) begin
      errors++;
      $display("ERROR at %0t: %s", $time, message);
    end
  endtask

  // Send a beat on the matrix stream, waiting for mat_tready
  task automatic send_beat(logic [127:0] data, logic last);
    while ($urandom_range(99) >= source_rate) @(posedge clk);
    #1;
    mat_tdata  = data;
    mat_tlast  = last;
    mat_tvalid = 1'b1;
    @(posedge clk);
    while (!mat_tready) @(posedge clk);
    #1;
    mat_tvalid = 1'b0;
    mat_tdata  = 'x;
    mat_tlast  = 1'bx;
  endtask

  // Send one matrix of 16 beats and expect it at the slice
  task automatic send_matrix(int first);
    for (int beat = 0; beat < 16; beat++) begin
      expected_data.push_back(pattern(first + beat));
      expected_index.push_back(4'(beat));
      expected_last.push_back(beat == 15);
      send_beat(pattern(first + beat), beat == 15);
    end
  endtask

  // Sink of the beat interface and checker of the slice
  always @(posedge clk) begin
    if (rst_n && in_valid && in_ready && !flush) begin
      if (expected_data.size() == 0) begin
        check(0, "unexpected beat from stream_in");
      end else begin
        check(in_data == expected_data[0], $sformatf("beat data %h, expected %h", in_data, expected_data[0]));
        check(in_index == expected_index[0], $sformatf("beat index %0d, expected %0d", in_index, expected_index[0]));
        check(in_last == expected_last[0], "beat last differs");
        void'(expected_data.pop_front());
        void'(expected_index.pop_front());
        void'(expected_last.pop_front());
      end
      received++;
    end
    if (frame_error) frame_errors++;
  end

  always @(posedge clk) begin
    #1;
    if (sink_rate > 0) in_ready = ($urandom_range(99) < sink_rate);
  end

  // Wait until the slice has delivered every expected beat
  task automatic drain_in();
    int guard = 0;
    while (expected_data.size() != 0 && guard < 1000) begin
      @(posedge clk);
      guard++;
    end
    check(expected_data.size() == 0, $sformatf("%0d beats never arrived", expected_data.size()));
    repeat (4) @(posedge clk);
  endtask

  // Coefficient side: source with random gaps, sink with random stalls
  logic [129:0] out_expected[$];
  int           out_received = 0;
  int           out_source_rate = 100;
  int           out_sink_rate = 100;

  always @(posedge clk) begin
    if (rst_n && coef_tvalid && coef_tready) begin
      if (out_expected.size() == 0) begin
        check(0, "unexpected coefficient beat");
      end else begin
        check(coef_tdata == out_expected[0][127:0], "coefficient data differs");
        check(coef_tlast == (out_expected[0][127:0] % 16 == 15), "coefficient last differs");
        check(coef_tuser == out_expected[0][129:128], "coefficient user differs");
        void'(out_expected.pop_front());
      end
      out_received++;
    end
  end

  always @(posedge clk) begin
    #1;
    coef_tready = ($urandom_range(99) < out_sink_rate);
  end

  // Check AXI4-Stream stability at the coefficient port
  logic         held_valid = 1'b0;
  logic [130:0] held_beat;
  always @(posedge clk) begin
    if (rst_n && held_valid) begin
      check(coef_tvalid, "coef_tvalid dropped before its transfer");
      check({coef_tuser, coef_tlast, coef_tdata} == held_beat, "coefficient beat changed while stalled");
    end
    held_valid = rst_n && coef_tvalid && !coef_tready;
    held_beat  = {coef_tuser, coef_tlast, coef_tdata};
  end

  task automatic send_coefficients(int count);
    for (int number = 0; number < count; number++) begin
      logic [1:0] user;
      user = {number == 0, number % 16 == 0};
      out_expected.push_back({user, 128'(number)});
      while ($urandom_range(99) >= out_source_rate) @(posedge clk);
      #1;
      out_valid = 1'b1;
      out_data  = 128'(number);
      out_last  = (number % 16 == 15);
      out_user  = user;
      @(posedge clk);
      while (!out_ready) @(posedge clk);
      #1;
      out_valid = 1'b0;
    end
  endtask

  initial begin
    // Hold reset and check both ports are closed
    $display("stream_tb: reset");
    repeat (3) @(posedge clk);
    check(!mat_tready, "mat_tready high in reset");
    check(!coef_tvalid, "coef_tvalid high in reset");
    #1 rst_n = 1'b1;

    // Idle sink keeps mat_tready low
    $display("stream_tb: idle sink closes the matrix port");
    sink_rate = 0;
    in_ready = 1'b0;
    repeat (5) @(posedge clk);
    check(!mat_tready, "mat_tready high while the sequencer is not ready");

    // Full rate, then random gaps and stalls
    $display("stream_tb: two matrices at full rate");
    sink_rate = 100;
    source_rate = 100;
    send_matrix(0);
    send_matrix(16);
    drain_in();
    check(frame_errors == 0, "frame error on good matrices");

    $display("stream_tb: four matrices with random gaps and backpressure");
    sink_rate = 40;
    source_rate = 70;
    for (int matrix = 0; matrix < 4; matrix++) send_matrix(100 + 16 * matrix);
    drain_in();
    check(frame_errors == 0, "frame error on good matrices");

    // tlast on beat 5: beats 0..4 pass, beat 5 is dropped, count restarts
    $display("stream_tb: early tlast");
    sink_rate = 100;
    for (int beat = 0; beat < 5; beat++) begin
      expected_data.push_back(pattern(300 + beat));
      expected_index.push_back(4'(beat));
      expected_last.push_back(1'b0);
      send_beat(pattern(300 + beat), 1'b0);
    end
    send_beat(pattern(305), 1'b1);
    send_matrix(400);
    drain_in();
    check(frame_errors == 1, $sformatf("%0d frame errors after an early tlast, expected 1", frame_errors));

    // Beat 15 without tlast
    $display("stream_tb: missing tlast");
    frame_errors = 0;
    for (int beat = 0; beat < 15; beat++) begin
      expected_data.push_back(pattern(500 + beat));
      expected_index.push_back(4'(beat));
      expected_last.push_back(1'b0);
      send_beat(pattern(500 + beat), 1'b0);
    end
    send_beat(pattern(515), 1'b0);
    send_matrix(600);
    drain_in();
    check(frame_errors == 1, $sformatf("%0d frame errors after a missing tlast, expected 1", frame_errors));

    // Let two beats in for one cycle of sink readiness, then flush
    $display("stream_tb: flush empties the buffers");
    frame_errors = 0;
    sink_rate = 0;
    #1;
    mat_tdata  = pattern(700);
    mat_tlast  = 1'b0;
    mat_tvalid = 1'b1;
    in_ready   = 1'b1;
    @(posedge clk);
    #1 in_ready = 1'b0;
    repeat (4) @(posedge clk);
    #1 mat_tvalid = 1'b0;
    check(in_valid, "no beat buffered before the flush");
    flush = 1'b1;
    @(posedge clk);
    #1;
    check(mat_tready, "mat_tready low during flush");
    check(!in_valid, "beat still presented during flush");
    for (int beat = 0; beat < 7; beat++) send_beat(pattern(800 + beat), beat == 6);
    check(!in_valid, "flushed beat reached the slice");
    #1 flush = 1'b0;
    sink_rate = 100;
    send_matrix(900);
    drain_in();
    check(frame_errors == 0, "frame error after flush");

    // Coefficient stream with gaps and stalls
    $display("stream_tb: coefficient stream at full rate");
    send_coefficients(32);
    repeat (10) @(posedge clk);
    $display("stream_tb: coefficient stream with gaps and stalls");
    out_source_rate = 60;
    out_sink_rate = 50;
    send_coefficients(64);
    repeat (40) @(posedge clk);
    check(out_expected.size() == 0, $sformatf("%0d coefficient beats never left", out_expected.size()));

    // Reset mid-stream closes both ports at once
    $display("stream_tb: reset mid-stream");
    fork
      send_coefficients(8);
    join_none
    repeat (3) @(posedge clk);
    #2 rst_n = 1'b0;
    #1;
    check(!coef_tvalid, "coef_tvalid high in reset");
    check(!mat_tready, "mat_tready high in reset");
    disable fork;
    out_valid = 1'b0;
    out_expected.delete();
    repeat (2) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (2) @(posedge clk);

    $display("stream_tb: %0d beats in, %0d beats out", received, out_received);
    if (errors == 0) begin
      $display("stream_tb: PASS");
      $display("1 passed, 0 failed");
    end else begin
      $display("stream_tb: FAIL with %0d errors", errors);
      $display("0 passed, 1 failed");
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("stream_tb: FAIL, time-out");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
