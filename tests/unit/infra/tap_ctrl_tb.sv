// Test access port unit test

`timescale 1ns / 1ps

module tap_ctrl_tb;

  logic tck = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic tap_rst_n;
  logic test_mode;
  logic bist_request;
  logic bist_busy = 1'b0;
  logic bist_done = 1'b0;
  logic [9:0] bist_fail = '0;
  int   errors = 0;

  always #20 tck = ~tck;

  reset_sync u_tap_reset_sync (
    .clk         (tck),
    .rst_async_n (trst_n),
    .test_mode   (1'b0),
    .rst_sync_n  (tap_rst_n)
  );

  tap_ctrl u_dut (
    .tck          (tck),
    .tap_rst_n    (tap_rst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .test_mode    (test_mode),
    .bist_request (bist_request),
    .bist_busy    (bist_busy),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail)
  );

  localparam logic [3:0] IDCODE      = 4'b0001;
  localparam logic [3:0] BYPASS      = 4'b1111;
  localparam logic [3:0] TEST_MODE   = 4'b1000;
  localparam logic [3:0] BIST_CTRL   = 4'b1001;
  localparam logic [3:0] BIST_STATUS = 4'b1010;

  task automatic check(bit condition, string message);
    if (!condition) begin
      errors++;
      $display("ERROR at %0t: %s", $time, message);
    end
  endtask

  // TDO may change only on a falling edge of tck
  always @(tdo) begin
    if (tap_rst_n && $time > 0) check(tck == 1'b0, "tdo changed while tck was high");
  end

  // One tck cycle: inputs set after the falling edge, tdo sampled at the rising edge
  task automatic clock(logic tms_value, logic tdi_value, output logic tdo_value);
    @(negedge tck);
    #1;
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
    #1;
  endtask

  task automatic step(logic tms_value);
    logic ignored;
    clock(tms_value, 1'b0, ignored);
  endtask

  // Test-Logic-Reset, then Run-Test/Idle
  task automatic tap_reset();
    repeat (5) step(1'b1);
    step(1'b0);
  endtask

  // Shift a register from Run-Test/Idle and return to it; bits go LSB first
  task automatic shift(bit instruction_scan, int length, logic [63:0] data_in, output logic [63:0] data_out);
    logic bit_out;
    step(1'b1);
    if (instruction_scan) step(1'b1);
    step(1'b0);
    step(1'b0);
    data_out = '0;
    for (int index = 0; index < length; index++) begin
      clock(index == length - 1, data_in[index], bit_out);
      data_out[index] = bit_out;
    end
    step(1'b1);
    step(1'b0);
  endtask

  task automatic load_instruction(logic [3:0] code, output logic [3:0] captured);
    logic [63:0] out;
    shift(1'b1, 4, 64'(code), out);
    captured = out[3:0];
  endtask

  task automatic shift_dr(int length, logic [63:0] data_in, output logic [63:0] data_out);
    shift(1'b0, length, data_in, data_out);
  endtask

  // Find the register length from where a single one comes out again
  task automatic dr_length(output int length);
    logic [63:0] out;
    shift_dr(64, 64'h1, out);
    length = 63;
    while (length > 0 && out[length] != 1'b1) length--;
  endtask

  // Read BIST_STATUS from Run-Test/Idle while done and the fail flags change between two tck edges. lead is the
  // count of rising edges from the change to the Capture-DR edge, 1 to 6.
  task automatic status_across_change(int lead, logic done_value, logic [9:0] fail_value, output logic [11:0] status);
    logic [63:0] out;
    fork
      begin
        repeat (4) step(1'b0);
        shift_dr(12, 64'h0, out);
      end
      begin
        repeat (7 - lead) @(posedge tck);
        #2;
        bist_done = done_value;
        bist_fail = fail_value;
      end
    join
    status = out[11:0];
  endtask

  // Expect either no result or the whole result of the given run
  task automatic check_one_run(logic [11:0] status, logic [9:0] fail_value, int lead, string change);
    check(status == 12'h000 || status == {fail_value, 2'b01},
          $sformatf("BIST_STATUS captured %b %0d tck edges after %s, not the result of one run", status, lead, change));
  endtask

  initial begin
    logic [63:0] out;
    logic [11:0] status;
    logic [3:0]  captured;
    int          length;

    $display("tap_ctrl_tb: reset");
    repeat (3) @(posedge tck);
    check(!test_mode && !bist_request, "test_mode or bist_request set in reset");
    #1 trst_n = 1'b1;
    repeat (3) @(posedge tck);
    step(1'b0);

    $display("tap_ctrl_tb: IDCODE after reset");
    shift_dr(32, 64'h0, out);
    check(out[31:0] == 32'h1D5C_0001, $sformatf("IDCODE read %h", out[31:0]));

    $display("tap_ctrl_tb: instruction register captures 0001");
    load_instruction(BYPASS, captured);
    check(captured == 4'b0001, $sformatf("IR captured %b", captured));

    $display("tap_ctrl_tb: BYPASS is one bit");
    shift_dr(9, 64'h1A5, out);
    check(out[8:0] == 9'h14A, $sformatf("BYPASS returned %h", out[8:0]));
    dr_length(length);
    check(length == 1, $sformatf("BYPASS length %0d", length));
    load_instruction(4'b0101, captured);
    dr_length(length);
    check(length == 1, $sformatf("unlisted code 0101 length %0d", length));
    load_instruction(4'b0000, captured);
    dr_length(length);
    check(length == 1, $sformatf("unlisted code 0000 length %0d", length));

    $display("tap_ctrl_tb: IDCODE is 32 bits");
    load_instruction(IDCODE, captured);
    dr_length(length);
    check(length == 32, $sformatf("IDCODE length %0d", length));

    $display("tap_ctrl_tb: TEST_MODE register");
    load_instruction(TEST_MODE, captured);
    dr_length(length);
    check(length == 1, $sformatf("TEST_MODE length %0d", length));
    check(!test_mode, "test_mode set although a zero was shifted in last");
    shift_dr(1, 64'h1, out);
    check(test_mode, "test_mode not set");
    check(out[0] == 1'b0, "TEST_MODE captured 1 before it was set");
    shift_dr(1, 64'h1, out);
    check(out[0] == 1'b1, "TEST_MODE did not read back 1");
    load_instruction(IDCODE, captured);
    check(test_mode, "test_mode lost on a new instruction");
    tap_reset();
    check(!test_mode, "Test-Logic-Reset left test_mode set");
    shift_dr(32, 64'h0, out);
    check(out[31:0] == 32'h1D5C_0001, "IDCODE not selected by Test-Logic-Reset");

    $display("tap_ctrl_tb: BIST_CTRL register");
    load_instruction(BIST_CTRL, captured);
    dr_length(length);
    check(length == 1, $sformatf("BIST_CTRL length %0d", length));
    shift_dr(1, 64'h1, out);
    check(bist_request, "bist_request not set");
    shift_dr(1, 64'h0, out);
    check(out[0] == 1'b1, "BIST_CTRL did not read back 1");
    check(!bist_request, "bist_request not cleared");
    shift_dr(1, 64'h1, out);

    $display("tap_ctrl_tb: trst_n clears the registers");
    #7 trst_n = 1'b0;
    #1;
    check(!bist_request && !test_mode, "trst_n left a register set");
    #50 trst_n = 1'b1;
    repeat (3) @(posedge tck);
    tms = 1'b0;
    step(1'b0);
    shift_dr(32, 64'h0, out);
    check(out[31:0] == 32'h1D5C_0001, "IDCODE not selected after trst_n");

    $display("tap_ctrl_tb: BIST_STATUS register");
    load_instruction(BIST_STATUS, captured);
    dr_length(length);
    check(length == 12, $sformatf("BIST_STATUS length %0d", length));
    bist_busy = 1'b1;
    bist_fail = 10'b11_0000_0101;
    repeat (3) @(posedge tck);
    shift_dr(12, 64'h0, out);
    check(out[11:0] == 12'b0000_0000_0010, $sformatf("BIST_STATUS while busy read %b", out[11:0]));
    bist_busy = 1'b0;
    bist_done = 1'b1;
    repeat (3) @(posedge tck);
    shift_dr(12, 64'hFFF, out);
    check(out[11:0] == {10'b11_0000_0101, 2'b01}, $sformatf("BIST_STATUS when done read %b", out[11:0]));
    shift_dr(12, 64'h0, out);
    check(out[11:0] == {10'b11_0000_0101, 2'b01}, "BIST_STATUS writable");
    bist_done = 1'b0;
    repeat (3) @(posedge tck);
    shift_dr(12, 64'h0, out);
    check(out[11:0] == 12'b0, $sformatf("fail flags passed without done: %b", out[11:0]));

    $display("tap_ctrl_tb: done and the fail flags of one run at every Capture-DR edge");
    for (int lead = 1; lead <= 6; lead++) begin
      bist_done = 1'b1;
      bist_fail = 10'h004;
      repeat (6) @(posedge tck);
      shift_dr(12, 64'h0, out);
      check(out[11:0] == {10'h004, 2'b01}, $sformatf("BIST_STATUS of a run that failed macro 2 read %b", out[11:0]));
      status_across_change(lead, 1'b0, 10'h000, status);
      check_one_run(status, 10'h004, lead, "done and the fail flags cleared together");
      repeat (6) @(posedge tck);
      status_across_change(lead, 1'b1, 10'h008, status);
      check_one_run(status, 10'h008, lead, "a run that failed macro 3 set done");
      repeat (6) @(posedge tck);
      shift_dr(12, 64'h0, out);
      check(out[11:0] == {10'h008, 2'b01}, $sformatf("BIST_STATUS of a run that failed macro 3 read %b", out[11:0]));
      status_across_change(lead, 1'b0, 10'h000, status);
      check_one_run(status, 10'h008, lead, "done and the fail flags cleared together");
    end

    $display("tap_ctrl_tb: trst_n alone keeps the result readable");
    bist_done = 1'b1;
    bist_fail = 10'h204;
    repeat (6) @(posedge tck);
    #7 trst_n = 1'b0;
    #50 trst_n = 1'b1;
    repeat (3) @(posedge tck);
    step(1'b0);
    load_instruction(BIST_STATUS, captured);
    shift_dr(12, 64'h0, out);
    check(out[11:0] == {10'h204, 2'b01}, $sformatf("BIST_STATUS after trst_n read %b", out[11:0]));
    bist_done = 1'b0;
    bist_fail = 10'h000;
    repeat (6) @(posedge tck);

    $display("tap_ctrl_tb: Pause-DR keeps the shift");
    load_instruction(IDCODE, captured);
    step(1'b1);
    step(1'b0);
    step(1'b0);
    for (int index = 0; index < 8; index++) begin
      logic bit_out;
      clock(index == 7, 1'b0, bit_out);
      out[index] = bit_out;
    end
    step(1'b0);
    step(1'b0);
    step(1'b1);
    step(1'b0);
    for (int index = 8; index < 32; index++) begin
      logic bit_out;
      clock(index == 31, 1'b0, bit_out);
      out[index] = bit_out;
    end
    step(1'b1);
    step(1'b0);
    check(out[31:0] == 32'h1D5C_0001, $sformatf("IDCODE through Pause-DR read %h", out[31:0]));

    $display("tap_ctrl_tb: Pause-IR keeps the shift");
    step(1'b1);
    step(1'b1);
    step(1'b0);
    step(1'b0);
    begin
      logic bit_out;
      clock(1'b0, 1'b0, bit_out);
      clock(1'b1, 1'b0, bit_out);
      step(1'b0);
      step(1'b1);
      step(1'b0);
      clock(1'b0, 1'b0, bit_out);
      clock(1'b1, 1'b1, bit_out);
      step(1'b1);
      step(1'b0);
    end
    shift_dr(1, 64'h1, out);
    check(test_mode, "TEST_MODE not loaded through Pause-IR");
    tap_reset();

    if (errors == 0) begin
      $display("tap_ctrl_tb: PASS");
      $display("1 passed, 0 failed");
    end else begin
      $display("tap_ctrl_tb: FAIL with %0d errors", errors);
      $display("0 passed, 1 failed");
    end
    $finish;
  end

  initial begin
    #5000000;
    $display("tap_ctrl_tb: FAIL, time-out");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
