// Four-state reset check

`timescale 1ns/1ps

module reset_x_tb;

  logic         clk = 1'b0;
  logic         aclk = 1'b0;
  logic         tck = 1'b0;
  logic         rst_n;
  logic         aresetn;
  logic         trst_n;
  logic         tms;
  logic         tdi;
  logic         tdo;
  logic [127:0] mat_tdata;
  logic         mat_tvalid;
  logic         mat_tlast;
  logic         mat_tready;
  logic [127:0] coef_tdata;
  logic [1:0]   coef_tuser;
  logic         coef_tvalid;
  logic         coef_tlast;
  logic         coef_tready;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  int           errors = 0;
  bit           skip_reset;

  dawsonite_vpc dut (.*);

  // Clocks: aclk is clk divided by two, tck is unrelated
  always #4.348 clk = ~clk;
  always @(posedge clk) aclk <= ~aclk;
  always #20.013 tck = ~tck;

  // Check every control output for unknown values
  task automatic check_controls(input string phase);
    logic [15:0] controls;
    controls = {mat_tready, coef_tvalid, coef_tlast, coef_tuser, s_axi_awready, s_axi_wready,
                s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rresp, tdo, 1'b0};
    if ($isunknown(controls)) begin
      $display("reset_x: %s: unknown control output %b at %0t", phase, controls, $time);
      errors++;
    end else begin
      $display("reset_x: %s: control outputs known (%b)", phase, controls);
    end
  endtask

  // Move the TAP one state
  task automatic tap_step(input logic tms_value, input logic tdi_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
  endtask

  // Load an instruction from Run-Test/Idle
  task automatic tap_instruction(input logic [3:0] code);
    tap_step(1'b1, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      tap_step(bit_index == 3, code[bit_index]);
    end
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
  endtask

  // Write a one-bit data register from Run-Test/Idle
  task automatic tap_data_bit(input logic value);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b1, value);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
  endtask

  initial begin
    skip_reset = $test$plusargs("skip_reset");
    tms = 1'b1;
    tdi = 1'b0;
    mat_tdata = '0;
    mat_tvalid = 1'b0;
    mat_tlast = 1'b0;
    coef_tready = 1'b1;
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;

    // Assert every reset, then release them
    rst_n = skip_reset;
    aresetn = skip_reset;
    trst_n = skip_reset;
    repeat (8) @(posedge aclk);
    rst_n = 1'b1;
    aresetn = 1'b1;
    trst_n = 1'b1;
    repeat (20) @(posedge aclk);
    check_controls("after reset");

    // Enter test mode with the core and AXI resets asserted
    rst_n = 1'b0;
    aresetn = 1'b0;
    for (int step = 0; step < 5; step++) tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_instruction(4'b1000);
    tap_data_bit(1'b1);
    repeat (4) @(posedge tck);

    // Shift a few cycles in test mode
    scan_en = 1'b1;
    scan_in = 8'hA5;
    repeat (16) @(posedge tck);
    scan_en = 1'b0;
    check_controls("in test mode");

    // Leave test mode while in reset, then release
    tap_data_bit(1'b0);
    repeat (4) @(posedge tck);
    rst_n = 1'b1;
    aresetn = 1'b1;
    repeat (20) @(posedge aclk);
    check_controls("after test mode");

    if (errors == 0) begin
      $display("reset_x: PASS");
    end else begin
      $display("reset_x: FAIL with %0d errors", errors);
      $error("unknown control outputs");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #200us;
    $display("reset_x: FAIL, watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
