// Test access port tasks

  // Move the TAP one state, return tdo before the rising edge
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_HALF - 5.0);
    tdo_value = tdo;
  endtask

  // Load an instruction from Run-Test/Idle and return there
  task automatic tap_instruction(input logic [3:0] code);
    logic unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int index = 0; index < 4; index++)
      tap_step(index == 3, code[index], unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // Scan one data register from Run-Test/Idle and return there
  task automatic tap_data(input int length, input logic [31:0] value_in, output logic [31:0] value_out);
    logic unused;
    value_out = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int index = 0; index < length; index++)
      tap_step(index == length - 1, value_in[index], value_out[index]);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // Reach Test-Logic-Reset by five TMS ones, then Run-Test/Idle
  task automatic tap_reset();
    logic unused;
    for (int step = 0; step < 5; step++)
      tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask
