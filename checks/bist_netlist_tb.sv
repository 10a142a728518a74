// Memory BIST on the netlist

`timescale 1ns/1ps

module bist_netlist_tb;

  localparam real TCK_HALF     = 20.0;
  localparam real CLK_HALF     = 4.348;
  localparam int  BIST_CYCLES  = 51200;
  localparam int  LIMIT_CYCLES = 2 * BIST_CYCLES;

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
  longint       clk_cycle = 0;

  dawsonite_vpc dut (.*);

  // Clocks: aclk is clk divided by two, tck is unrelated
  always #(CLK_HALF) clk = ~clk;
  always @(posedge clk) aclk <= ~aclk;
  always @(posedge clk) clk_cycle++;
  always #(TCK_HALF) tck = ~tck;

  task automatic error(input string message);
    $display("bist: ERROR: %s", message);
    errors++;
  endtask

  `include "netsim_tap.svh"

  // Read BIST_STATUS: 0 done, 1 busy, 11:2 fail flags
  task automatic read_status(output logic [11:0] status);
    logic [31:0] shifted;
    tap_instruction(4'b1010);
    tap_data(12, 32'h0, shifted);
    status = shifted[11:0];
  endtask

  initial begin
    logic [11:0] status;
    logic [31:0] shifted;
    longint      start_cycle;
    bit          started;
    int          polls = 0;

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

    // Reset every domain in functional mode
    rst_n = 1'b0;
    aresetn = 1'b0;
    trst_n = 1'b0;
    repeat (8) @(posedge aclk);
    repeat (2) @(posedge tck);
    rst_n = 1'b1;
    aresetn = 1'b1;
    trst_n = 1'b1;
    repeat (20) @(posedge aclk);
    tap_reset();

    // Status before any run
    read_status(status);
    if (status !== 12'h000)
      error($sformatf("BIST_STATUS %h before any run", status));
    $display("bist: BIST_STATUS %h after reset", status);

    // Request one run with a rising request bit
    tap_instruction(4'b1001);
    tap_data(1, 32'h0, shifted);
    tap_data(1, 32'h1, shifted);
    start_cycle = clk_cycle;
    $display("bist: run requested through the TAP at clk cycle %0d", start_cycle);

    // Poll until done and not busy
    started = 1'b0;
    forever begin
      read_status(status);
      if ($isunknown(status)) begin
        error($sformatf("BIST_STATUS %b holds unknown bits", status));
        break;
      end
      if (status[1])
        started = 1'b1;
      if (started && status[0] && !status[1])
        break;
      if (clk_cycle - start_cycle > LIMIT_CYCLES) begin
        error($sformatf("BIST_STATUS still %h after %0d clk cycles", status, clk_cycle - start_cycle));
        break;
      end
      if (polls++ % 8 == 0)
        $display("bist: BIST_STATUS %h at clk cycle %0d", status, clk_cycle - start_cycle);
      repeat (1000) @(posedge clk);
    end

    // Every fail flag must be clear
    $display("bist: done within %0d clk cycles of the request, BIST_STATUS %h, fail flags of macros 9 to 0: %b",
             clk_cycle - start_cycle, status, status[11:2]);
    for (int macro = 0; macro < 10; macro++)
      if (status[2 + macro] !== 1'b0)
        error($sformatf("fail flag of macro %0d is %b", macro, status[2 + macro]));

    if (errors == 0) begin
      $display("bist: PASS");
    end else begin
      $display("bist: FAIL with %0d errors", errors);
      $error("memory BIST check failed");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #5ms;
    $display("bist: FAIL, watchdog");
    $fatal(1, "watchdog");
  end

endmodule
