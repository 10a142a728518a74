// AXI slave across an AXI reset at an accepting aclk edge

`timescale 1ns / 1ps

module axi_reset_edge_tb;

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

  // Count the register strobes and keep the last one
  int          strobes = 0;
  logic        strobe_write;
  logic [11:2] strobe_addr;
  logic [31:0] strobe_wdata;

  always @(posedge clk) begin
    if (reg_valid) begin
      strobes++;
      strobe_write = reg_write;
      strobe_addr  = reg_addr;
      strobe_wdata = reg_wdata;
    end
  end

  // Count the responses that the master takes
  int responses = 0;
  logic [1:0] last_response;

  always @(posedge aclk) begin
    if (bvalid && bready) begin
      responses++;
      last_response = bresp;
    end
    if (rvalid && rready) begin
      responses++;
      last_response = rresp;
    end
  end

  // Offer one access, take its response, and expect OKAY after one strobe of exactly this access
  task automatic access(bit as_read, logic [11:0] address, logic [31:0] data, string what);
    int responses_before = responses;
    int strobes_before = strobes;
    #1;
    if (as_read) begin
      araddr  = address;
      arvalid = 1'b1;
    end else begin
      awaddr  = address;
      wdata   = data;
      awvalid = 1'b1;
      wvalid  = 1'b1;
    end
    bready = 1'b1;
    rready = 1'b1;
    for (int edge_count = 0; edge_count < 40 && responses == responses_before; edge_count++) begin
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
    check(responses == responses_before + 1 && last_response == 2'b00,
          $sformatf("%s: %0d responses, the last %0d, expected one OKAY", what, responses - responses_before, last_response));
    check(strobes == strobes_before + 1,
          $sformatf("%s: %0d register strobes, expected one", what, strobes - strobes_before));
    check(strobe_write == !as_read && strobe_addr == address[11:2] && (as_read || strobe_wdata == data),
          $sformatf("%s: strobe of write %0d at %h with %h, expected write %0d at %h with %h", what,
                    strobe_write, strobe_addr, strobe_wdata, !as_read, address[11:2], data));
  endtask

  // Assert aresetn 0.1 ns before the aclk edge that accepts an access, and drop the master's valid outputs with it.
  // Just after that edge the access flops get a mix, as if their paths had split across the reset: request_q set, and
  // either address bit 2 alone new or the whole access new. No register strobe may follow for that access, and the
  // next access must be answered on its own.
  task automatic cut_case(bit as_read, int mix);
    string what;
    string kind;
    string mixed;
    logic [11:2] new_addr;
    int strobes_before;
    int responses_before;

    kind = "write";
    if (as_read)
      kind = "read";
    mixed = "request set and one address bit new";
    if (mix == 1)
      mixed = "request set and the whole access new";
    what = $sformatf("AXI reset 0.1 ns before the edge that accepts a %s, %s", kind, mixed);
    $display("axi_reset_edge_tb: %s", what);

    // Leave the other kind of access, at another address, in the access flops
    access(!as_read, 12'h008, 32'h0000_1234, {what, ", access before"});
    strobes_before = strobes;
    responses_before = responses;

    // Offer the access and wait for its ready
    #1;
    new_addr = 10'h00D;
    if (as_read) begin
      araddr  = 12'h034;
      arvalid = 1'b1;
    end else begin
      awaddr  = 12'h034;
      wdata   = 32'h0000_5678;
      awvalid = 1'b1;
      wvalid  = 1'b1;
    end
    do begin
      @(posedge aclk);
      #1;
    end while (!(as_read ? arready : awready));

    // Reset just before the accepting edge, then mix the access flops
    #(17.392 - 1.0 - 0.1);
    check(as_read ? arready && arvalid : awready && awvalid && wvalid,
          $sformatf("%s: the access is not offered before the reset", what));
    aresetn = 1'b0;
    arvalid = 1'b0;
    awvalid = 1'b0;
    wvalid  = 1'b0;
    #(0.6);
    u_dut.request_q = 1'b1;
    if (mix == 0) begin
      u_dut.access_addr_q[2] = new_addr[2];
    end else begin
      u_dut.access_write_q = !as_read;
      u_dut.access_addr_q  = new_addr;
      if (!as_read)
        u_dut.access_wdata_q = 32'h0000_5678;
    end

    // Hold the reset, release it, and expect no strobe and no response
    repeat (8) @(posedge aclk);
    #1 aresetn = 1'b1;
    repeat (6) @(posedge aclk);
    check(strobes == strobes_before,
          $sformatf("%s: register strobe for an access torn by the AXI reset, write %0d at %h with %h", what,
                    strobe_write, strobe_addr, strobe_wdata));
    check(responses == responses_before,
          $sformatf("%s: %0d responses to the access dropped by the AXI reset", what, responses - responses_before));

    // Offer the next access, which must be answered on its own
    access(as_read, 12'h010, 32'h0000_00A5, {what, ", next access"});
  endtask

  initial begin
    $display("axi_reset_edge_tb: reset");
    repeat (6) @(posedge aclk);
    #1;
    rst_n   = 1'b1;
    aresetn = 1'b1;
    repeat (6) @(posedge aclk);
    access(1'b1, 12'h008, 32'h0, "read after the resets");
    access(1'b0, 12'h008, 32'h0000_1234, "write after the resets");

    for (int mix = 0; mix < 2; mix++) begin
      cut_case(1'b0, mix);
      cut_case(1'b1, mix);
    end

    if (errors == 0) begin
      $display("axi_reset_edge_tb: PASS");
      $display("1 passed, 0 failed");
    end else begin
      $display("axi_reset_edge_tb: FAIL with %0d errors", errors);
      $display("0 passed, 1 failed");
    end
    $finish;
  end

  initial begin
    #100000;
    $display("axi_reset_edge_tb: FAIL, time-out");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
