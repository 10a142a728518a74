// AXI slave across a core reset at an aclk edge

`timescale 1ns / 1ps

module axi_core_reset_tb;

  // clk at 115 MHz, aclk at half of it with aligned rising edges
  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;
  int   errors = 0;

  always #4.348 clk = ~clk;
  initial begin
    #4.348;
    forever begin
      aclk = ~aclk;
      #8.696;
    end
  end

  logic core_rst_n;
  logic axi_rst_n;

  reset_sync u_core_reset_sync (
    .clk         (clk),
    .rst_async_n (rst_n),
    .test_mode   (1'b0),
    .rst_sync_n  (core_rst_n)
  );

  reset_sync u_axi_reset_sync (
    .clk         (aclk),
    .rst_async_n (aresetn),
    .test_mode   (1'b0),
    .rst_sync_n  (axi_rst_n)
  );

  logic [11:0] awaddr = '0;
  logic        awvalid = 1'b0;
  logic        awready;
  logic [31:0] wdata = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        bready = 1'b0;
  logic [11:0] araddr = '0;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        rready = 1'b0;

  logic        reg_valid;
  logic        reg_write;
  logic [11:2] reg_addr;
  logic [31:0] reg_wdata;
  logic [3:0]  reg_wstrb;

  axi_lite_slave u_dut (
    .aclk             (aclk),
    .axi_rst_n        (axi_rst_n),
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .core_rst_async_n (rst_n),
    .test_mode        (1'b0),
    .s_axi_awaddr     (awaddr),
    .s_axi_awvalid    (awvalid),
    .s_axi_awready    (awready),
    .s_axi_wdata      (wdata),
    .s_axi_wstrb      (4'hF),
    .s_axi_wvalid     (wvalid),
    .s_axi_wready     (wready),
    .s_axi_bresp      (bresp),
    .s_axi_bvalid     (bvalid),
    .s_axi_bready     (bready),
    .s_axi_araddr     (araddr),
    .s_axi_arvalid    (arvalid),
    .s_axi_arready    (arready),
    .s_axi_rdata      (rdata),
    .s_axi_rresp      (rresp),
    .s_axi_rvalid     (rvalid),
    .s_axi_rready     (rready),
    .reg_valid        (reg_valid),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_wstrb        (reg_wstrb),
    .reg_rdata        (32'h5A5A_0001),
    .reg_error        (1'b0)
  );

  task automatic check(bit condition, string message);
    if (!condition) begin
      errors++;
      $display("ERROR at %0t: %s", $time, message);
    end
  endtask

  // Count the responses that the master takes
  int responses = 0;
  logic [1:0] last_response;
  logic [31:0] last_data;

  always @(posedge aclk) begin
    if (bvalid && bready) begin
      responses++;
      last_response = bresp;
    end
    if (rvalid && rready) begin
      responses++;
      last_response = rresp;
      last_data = rdata;
    end
  end

  // Offer one access and take its response, expecting OKAY
  task automatic access(bit as_read, string what);
    int count_before = responses;
    #1;
    if (as_read) begin
      araddr  = 12'h008;
      arvalid = 1'b1;
    end else begin
      awaddr  = 12'h008;
      wdata   = 32'h0000_1234;
      awvalid = 1'b1;
      wvalid  = 1'b1;
    end
    bready = 1'b1;
    rready = 1'b1;
    for (int edge_count = 0; edge_count < 40 && responses == count_before; edge_count++) begin
      bit handshake;
      @(negedge aclk);
      handshake = as_read ? arvalid && arready : awvalid && awready;
      @(posedge aclk);
      #1;
      if (handshake) begin
        arvalid = 1'b0;
        awvalid = 1'b0;
        wvalid  = 1'b0;
      end
    end
    arvalid = 1'b0;
    awvalid = 1'b0;
    wvalid  = 1'b0;
    check(responses == count_before + 1 && last_response == 2'b00,
          $sformatf("%s: %0d responses, the last %0d, expected one OKAY", what, responses - count_before, last_response));
  endtask

  // Assert rst_n 0.1 ns before the aclk edge at which an access waits in REQUEST with no acknowledge. One flop
  // of the access gets its old value back just after that edge, as if a slower path into it had missed the edge:
  // rvalid_q or bvalid_q (kept 0), or the state (kept 1). The access must be answered SLVERR once, and the next
  // one OKAY.
  task automatic cut_case(bit as_read, int kept);
    string what;
    string kind;
    string flop;
    logic held_valid;
    logic [1:0] held_state;
    int count_before;

    kind = "write";
    flop = "bvalid_q";
    if (as_read) begin
      kind = "read";
      flop = "rvalid_q";
    end
    if (kept == 1)
      flop = "state";
    what = $sformatf("core reset 0.1 ns before an aclk edge, a %s waiting, its %s kept", kind, flop);
    $display("axi_core_reset_tb: %s", what);
    count_before = responses;

    // Offer the access with the responses held, and wait until it is accepted
    bready = 1'b0;
    rready = 1'b0;
    #1;
    if (as_read) begin
      araddr  = 12'h00C;
      arvalid = 1'b1;
    end else begin
      awaddr  = 12'h00C;
      wdata   = 32'h0000_5678;
      awvalid = 1'b1;
      wvalid  = 1'b1;
    end
    do begin
      @(posedge aclk);
      #1;
    end while (u_dut.state != 2'd1);
    arvalid = 1'b0;
    awvalid = 1'b0;
    wvalid  = 1'b0;

    // Reset just before the next aclk edge, with that edge's update of one flop lost
    #(17.392 - 1.0 - 0.1);
    check(u_dut.state == 2'd1 && !u_dut.ack_q, $sformatf("%s: the access no longer waits before the reset", what));
    held_valid = as_read ? u_dut.rvalid_q : u_dut.bvalid_q;
    held_state = u_dut.state;
    rst_n = 1'b0;
    #(0.6);
    if (kept == 1)
      u_dut.state = type(u_dut.state)'(held_state);
    else if (as_read)
      u_dut.rvalid_q = held_valid;
    else
      u_dut.bvalid_q = held_valid;

    // Take every response for a while: exactly one, SLVERR, read data zero
    #1;
    bready = 1'b1;
    rready = 1'b1;
    repeat (30) @(posedge aclk);
    check(responses == count_before + 1,
          $sformatf("%s: %0d responses to the access cut by the core reset, expected one", what, responses - count_before));
    check(last_response == 2'b10, $sformatf("%s: answered %0d, expected SLVERR", what, last_response));
    if (as_read)
      check(last_data == 32'h0, $sformatf("%s: the SLVERR read gave %h", what, last_data));

    // Release the core and offer the next access, which must be accepted and answered
    #1 rst_n = 1'b1;
    access(as_read, {what, ", next access"});
  endtask

  initial begin
    $display("axi_core_reset_tb: reset");
    repeat (6) @(posedge aclk);
    #1;
    rst_n   = 1'b1;
    aresetn = 1'b1;
    repeat (6) @(posedge aclk);
    access(1'b1, "read after the resets");
    access(1'b0, "write after the resets");

    for (int kept = 0; kept < 2; kept++) begin
      cut_case(1'b1, kept);
      cut_case(1'b0, kept);
    end

    if (errors == 0) begin
      $display("axi_core_reset_tb: PASS");
      $display("1 passed, 0 failed");
    end else begin
      $display("axi_core_reset_tb: FAIL with %0d errors", errors);
      $display("0 passed, 1 failed");
    end
    $finish;
  end

  initial begin
    #100000;
    $display("axi_core_reset_tb: FAIL, time-out");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
