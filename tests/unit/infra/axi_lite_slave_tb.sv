// AXI4-Lite slave unit test

`timescale 1ns / 1ps

module axi_lite_slave_tb;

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
  logic [3:0]  wstrb = '0;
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
  logic [31:0] reg_rdata;
  logic        reg_error;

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
    .s_axi_wstrb      (wstrb),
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
    .reg_rdata        (reg_rdata),
    .reg_error        (reg_error)
  );

  // Register file model: sixteen registers at 0x000..0x03C, SLVERR above
  logic [31:0] registers [16];
  int          strobes = 0;
  int          write_strobes = 0;
  int          cut_accesses = 0;
  int          finished_accesses = 0;

  assign reg_error = (reg_addr >= 10'h010);
  assign reg_rdata = reg_error ? 32'hDEAD_BEEF : registers[reg_addr[5:2]];

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int index = 0; index < 16; index++) registers[index] <= 32'h0;
    end else if (reg_valid) begin
      strobes++;
      if (reg_write) begin
        write_strobes++;
        if (!reg_error) begin
          for (int lane = 0; lane < 4; lane++) begin
            if (reg_wstrb[lane]) registers[reg_addr[5:2]][8*lane +: 8] <= reg_wdata[8*lane +: 8];
          end
        end
      end
    end
  end

  task automatic check(bit condition, string message);
    if (!condition) begin
      errors++;
      $display("ERROR at %0t: %s", $time, message);
    end
  endtask

  // Wait for a handshake on a channel, with a limit in aclk cycles
  localparam int AW = 0;
  localparam int AR = 1;
  localparam int B  = 2;
  localparam int R  = 3;

  function automatic bit fired(int channel);
    case (channel)
      AW:      return awvalid && awready;
      AR:      return arvalid && arready;
      B:       return bvalid && bready;
      default: return rvalid && rready;
    endcase
  endfunction

  task automatic wait_handshake(int channel, int limit, output bit done);
    int count = 0;
    done = 1'b0;
    while (count < limit) begin
      @(posedge aclk);
      if (fired(channel)) begin
        done = 1'b1;
        return;
      end
      count++;
    end
  endtask

  task automatic start_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    #1;
    awaddr  = address;
    awvalid = 1'b1;
    wdata   = data;
    wstrb   = strobe;
    wvalid  = 1'b1;
  endtask

  task automatic start_read(logic [11:0] address);
    #1;
    araddr  = address;
    arvalid = 1'b1;
  endtask

  // Complete write: address and data, then the response
  task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, logic [1:0] expected);
    bit done;
    int count_before = strobes;
    start_write(address, data, strobe);
    wait_handshake(AW, 50, done);
    check(done, $sformatf("write to %h never accepted", address));
    check(wready, "wready and awready differ");
    #1;
    awvalid = 1'b0;
    wvalid  = 1'b0;
    bready  = 1'b1;
    wait_handshake(B, 50, done);
    check(done, $sformatf("write to %h got no response", address));
    check(bresp == expected, $sformatf("write to %h: bresp %0d, expected %0d", address, bresp, expected));
    check(strobes == count_before + 1, $sformatf("write to %h gave %0d strobes", address, strobes - count_before));
    #1 bready = 1'b0;
  endtask

  task automatic axi_read(logic [11:0] address, logic [31:0] expected_data, logic [1:0] expected);
    bit done;
    int count_before = strobes;
    start_read(address);
    wait_handshake(AR, 50, done);
    check(done, $sformatf("read of %h never accepted", address));
    #1;
    arvalid = 1'b0;
    rready  = 1'b1;
    wait_handshake(R, 50, done);
    check(done, $sformatf("read of %h got no response", address));
    check(rresp == expected, $sformatf("read of %h: rresp %0d, expected %0d", address, rresp, expected));
    check(strobes == count_before + 1, $sformatf("read of %h gave %0d strobes", address, strobes - count_before));
    if (expected == 2'b00) begin
      check(rdata == expected_data, $sformatf("read of %h: %h, expected %h", address, rdata, expected_data));
    end
    #1 rready = 1'b0;
  endtask

  // Release both resets and wait until the slave offers accesses
  task automatic release_resets();
    #1;
    rst_n   = 1'b1;
    aresetn = 1'b1;
    repeat (4) @(posedge aclk);
  endtask

  // Reset the core a given number of half aclk cycles after a write is accepted
  task automatic core_reset_during_write(int delay, bit as_read);
    bit   done;
    bit   answered_before;
    time  reset_time;
    time  answer_time;
    logic [1:0] response;
    if (as_read) begin
      start_read(12'h008);
      wait_handshake(AR, 50, done);
      #1 arvalid = 1'b0;
    end else begin
      start_write(12'h008, 32'h1234_0000 + delay, 4'hF);
      wait_handshake(AW, 50, done);
      #1;
      awvalid = 1'b0;
      wvalid  = 1'b0;
    end
    check(done, "access before the core reset never accepted");
    answer_time = 0;
    fork
      begin
        #(4.348 * delay);
        rst_n = 1'b0;
        reset_time = $time;
        repeat (2) @(posedge aclk);
        #0.5;
        check(!awready && !wready && !arready, "ready high at the second aclk edge of the core reset");
      end
      begin
        while (!(as_read ? rvalid : bvalid)) @(posedge aclk or posedge rvalid or posedge bvalid);
        answer_time = $time;
      end
    join_any
    #0.1;
    // Collect the response while the core stays in reset
    if (as_read) rready = 1'b1; else bready = 1'b1;
    wait_handshake(as_read ? R : B, 20, done);
    check(done, $sformatf("no response after a core reset %0d half-cycles into the access", delay));
    response = as_read ? rresp : bresp;
    if (answer_time == 0) answer_time = $time;
    // The slave sees the reset at the second aclk edge after it, and answers from the core's response until then
    answered_before = answer_time < reset_time + 2 * 17.392;
    if (answered_before) finished_accesses++; else cut_accesses++;
    if (answer_time < reset_time) begin
      check(response == 2'b00, "response before the core reset was not OKAY");
    end else if (!answered_before) begin
      check(response == 2'b10, $sformatf("access cut by a core reset at %0d answered %0d, expected SLVERR", delay, response));
    end
    if (as_read && response == 2'b10) check(rdata == 32'h0, "SLVERR read returned data");
    #1;
    bready = 1'b0;
    rready = 1'b0;
    wait (rst_n == 1'b0);
    // No access is accepted while the core is in reset
    start_write(12'h00C, 32'h5555_5555, 4'hF);
    repeat (6) @(posedge aclk);
    check(!awready && !wready, "write accepted while the core is in reset");
    // Release the core with the write still waiting: it goes in after the release
    #1 rst_n = 1'b1;
    wait_handshake(AW, 20, done);
    check(done, "write waiting across the core reset never accepted");
    #1;
    awvalid = 1'b0;
    wvalid  = 1'b0;
    bready  = 1'b1;
    wait_handshake(B, 50, done);
    check(done && bresp == 2'b00, "write after the core reset failed");
    #1 bready = 1'b0;
    axi_read(12'h00C, 32'h5555_5555, 2'b00);
  endtask

  // Reset AXI a given number of half aclk cycles after an access is accepted
  task automatic axi_reset_during_access(int delay, bit as_read);
    bit done;
    int strobes_before;
    strobes_before = strobes;
    if (as_read) begin
      start_read(12'h010 - 12'h4);
      wait_handshake(AR, 50, done);
    end else begin
      start_write(12'h004, 32'hA0A0_0000 + delay, 4'hF);
      wait_handshake(AW, 50, done);
    end
    check(done, "access before the AXI reset never accepted");
    #(4.348 * delay + 1);
    awvalid = 1'b0;
    wvalid  = 1'b0;
    arvalid = 1'b0;
    aresetn = 1'b0;
    #0.5;
    check(!bvalid && !rvalid, "response valid during the AXI reset");
    bready = 1'b1;
    rready = 1'b1;
    repeat (5) @(posedge aclk);
    check(!bvalid && !rvalid, "response valid during the AXI reset");
    check(strobes - strobes_before <= 1, "more than one strobe for one access");
    // Access in the first cycle after the release
    #1;
    bready = 1'b0;
    rready = 1'b0;
    aresetn = 1'b1;
    strobes_before = strobes;
    @(posedge axi_rst_n);
    axi_write(12'h018, 32'h0F0F_0000 + delay, 4'hF, 2'b00);
    axi_read(12'h018, 32'h0F0F_0000 + delay, 2'b00);
    check(strobes - strobes_before == 2, $sformatf("%0d strobes for two accesses after the AXI reset", strobes - strobes_before));
  endtask

  initial begin
    $display("axi_lite_slave_tb: reset");
    awvalid = 1'b1;
    wvalid  = 1'b1;
    arvalid = 1'b1;
    repeat (6) @(posedge aclk);
    check(!awready && !wready && !arready, "ready high in reset");
    check(!bvalid && !rvalid, "response valid in reset");
    check(strobes == 0, "strobe in reset");
    awvalid = 1'b0;
    wvalid  = 1'b0;
    arvalid = 1'b0;
    release_resets();

    $display("axi_lite_slave_tb: write and read back, byte strobes");
    for (int index = 0; index < 16; index++) axi_write(12'(4 * index), 32'h1000_0000 * index + index, 4'hF, 2'b00);
    for (int index = 0; index < 16; index++) axi_read(12'(4 * index), 32'h1000_0000 * index + index, 2'b00);
    axi_write(12'h020, 32'hAABB_CCDD, 4'b0101, 2'b00);
    axi_read(12'h020, 32'h80BB_00DD, 2'b00);
    axi_write(12'h023, 32'h1122_3344, 4'b1010, 2'b00);
    axi_read(12'h022, 32'h11BB_33DD, 2'b00);

    $display("axi_lite_slave_tb: SLVERR outside the register file");
    axi_write(12'h040, 32'h1, 4'hF, 2'b10);
    axi_read(12'hFFC, 32'h0, 2'b10);

    $display("axi_lite_slave_tb: write waits for its data");
    begin
      bit done;
      #1;
      awaddr  = 12'h014;
      awvalid = 1'b1;
      repeat (8) @(posedge aclk);
      check(!awready, "address accepted without write data");
      #1;
      wdata  = 32'h7777_0014;
      wstrb  = 4'hF;
      wvalid = 1'b1;
      wait_handshake(AW, 20, done);
      check(done && wready, "write not accepted once its data came");
      #1;
      awvalid = 1'b0;
      wvalid  = 1'b0;
      bready  = 1'b1;
      wait_handshake(B, 50, done);
      #1 bready = 1'b0;
      axi_read(12'h014, 32'h7777_0014, 2'b00);
    end

    $display("axi_lite_slave_tb: write and read in the same cycle");
    begin
      bit done;
      start_write(12'h030, 32'hC0FF_EE00, 4'hF);
      araddr  = 12'h030;
      arvalid = 1'b1;
      wait_handshake(AW, 20, done);
      check(done, "simultaneous write not accepted");
      check(!arready, "read accepted together with the write");
      #1;
      awvalid = 1'b0;
      wvalid  = 1'b0;
      bready  = 1'b1;
      rready  = 1'b1;
      wait_handshake(B, 50, done);
      check(done && bresp == 2'b00, "simultaneous write got no OKAY");
      wait_handshake(AR, 50, done);
      check(done, "read after the write never accepted");
      #1 arvalid = 1'b0;
      wait_handshake(R, 50, done);
      check(done && rdata == 32'hC0FF_EE00, $sformatf("read after the write returned %h", rdata));
      #1;
      bready = 1'b0;
      rready = 1'b0;
    end

    $display("axi_lite_slave_tb: slow response channels");
    begin
      bit done;
      start_write(12'h02C, 32'h2C2C_2C2C, 4'hF);
      wait_handshake(AW, 20, done);
      #1;
      awvalid = 1'b0;
      wvalid  = 1'b0;
      repeat (10) @(posedge aclk);
      check(bvalid, "write response not held");
      start_read(12'h02C);
      repeat (4) @(posedge aclk);
      check(!arready, "read accepted while a write response waits");
      #1 bready = 1'b1;
      @(posedge aclk);
      #1 bready = 1'b0;
      wait_handshake(AR, 20, done);
      #1 arvalid = 1'b0;
      repeat (7) @(posedge aclk);
      check(rvalid && rdata == 32'h2C2C_2C2C, "read response not held");
      #1 rready = 1'b1;
      @(posedge aclk);
      #1 rready = 1'b0;
    end

    $display("axi_lite_slave_tb: offered ready closes at the second aclk edge of the core reset");
    begin
      bit done;
      int count_before;
      count_before = strobes;
      start_write(12'h01C, 32'h1C1C_1C1C, 4'hF);
      wait (awready);
      #1 rst_n = 1'b0;
      wait_handshake(AW, 1, done);
      check(done, "offered ready closed before the slave saw the core reset");
      #1;
      awvalid = 1'b0;
      wvalid  = 1'b0;
      @(posedge aclk);
      #0.1;
      check(!awready && !wready && !arready, "ready still high at the second aclk edge of the core reset");
      bready = 1'b1;
      wait_handshake(B, 20, done);
      check(done && bresp == 2'b10 && strobes == count_before,
            $sformatf("write taken as the core reset asserted: answered %0d, %0d strobes", bresp, strobes - count_before));
      #1;
      bready = 1'b0;
      rst_n = 1'b1;
      axi_write(12'h01C, 32'h1C1C_1C1C, 4'hF, 2'b00);
      axi_read(12'h01C, 32'h1C1C_1C1C, 2'b00);
    end

    $display("axi_lite_slave_tb: core reset at each point of a write and a read");
    for (int delay = 0; delay < 12; delay++) begin
      core_reset_during_write(delay, 1'b0);
      core_reset_during_write(delay, 1'b1);
    end

    $display("axi_lite_slave_tb: %0d accesses cut by the core reset, %0d answered before it", cut_accesses, finished_accesses);
    check(cut_accesses > 0 && finished_accesses > 0, "the core reset sweep missed one of its cases");
    $display("axi_lite_slave_tb: AXI reset at each point of a write and a read");
    axi_write(12'h014, 32'h7777_0014, 4'hF, 2'b00);
    for (int delay = 0; delay < 12; delay++) begin
      axi_reset_during_access(delay, 1'b0);
      axi_reset_during_access(delay, 1'b1);
    end

    $display("axi_lite_slave_tb: AXI reset leaves the registers");
    axi_read(12'h014, 32'h7777_0014, 2'b00);

    $display("axi_lite_slave_tb: %0d strobes, %0d writes", strobes, write_strobes);
    if (errors == 0) begin
      $display("axi_lite_slave_tb: PASS");
      $display("1 passed, 0 failed");
    end else begin
      $display("axi_lite_slave_tb: FAIL with %0d errors", errors);
      $display("0 passed, 1 failed");
    end
    $finish;
  end

  // The core sees at most one strobe per clk cycle, never in reset
  always @(posedge clk) begin
    if (reg_valid && !core_rst_n) begin
      errors++;
      $display("ERROR at %0t: strobe while the core is in reset", $time);
    end
  end

  initial begin
    #3000000;
    $display("axi_lite_slave_tb: FAIL, time-out");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
