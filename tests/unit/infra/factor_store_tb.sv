// Factor store and memory BIST unit test

`timescale 1ns / 1ps

module factor_store_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic trst_n = 1'b0;
  int   errors = 0;
  int   cycle = 0;

  always #4.348 clk = ~clk;
  always @(posedge clk) cycle <= cycle + 1;

  logic core_rst_n;
  logic result_rst_n;

  reset_sync u_core_reset_sync (
    .clk         (clk),
    .rst_async_n (rst_n),
    .test_mode   (1'b0),
    .rst_sync_n  (core_rst_n)
  );

  // The BIST result clears only while both resets are asserted
  reset_sync u_result_reset_sync (
    .clk         (clk),
    .rst_async_n (rst_n | trst_n),
    .test_mode   (1'b0),
    .rst_sync_n  (result_rst_n)
  );

  logic         read = 1'b0;
  logic         write = 1'b0;
  logic [8:0]   address = '0;
  logic [639:0] write_data = '0;
  logic [639:0] read_data;
  logic         read_valid;
  logic         bist_start = 1'b0;
  logic         bist_running;
  logic         bist_done;
  logic [9:0]   bist_fail;

  factor_store u_dut (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .result_rst_n (result_rst_n),
    .test_mode    (1'b0),
    .read         (read),
    .write        (write),
    .address      (address),
    .write_data   (write_data),
    .read_data    (read_data),
    .read_valid   (read_valid),
    .bist_start   (bist_start),
    .bist_running (bist_running),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail)
  );

  task automatic check(bit condition, string message);
    if (!condition) begin
      errors++;
      $display("ERROR at %0t: %s", $time, message);
    end
  endtask

  function automatic logic [639:0] word_for(int number);
    logic [639:0] word;
    for (int part = 0; part < 20; part++) word[32*part +: 32] = 32'(number * 7919 + part * 104729) ^ 32'hC3A5_0F96;
    return word;
  endfunction

  // Expected reads: request cycle and data, checked when read_valid comes
  int           pending_cycle[$];
  logic [639:0] pending_data[$];

  always @(posedge clk) begin
    if (read_valid) begin
      if (pending_cycle.size() == 0) begin
        check(0, "read_valid without a read");
      end else begin
        check(cycle - pending_cycle[0] == 3, $sformatf("read latency %0d cycles, expected 3", cycle - pending_cycle[0]));
        check(read_data == pending_data[0], $sformatf("read data differs for the read of cycle %0d", pending_cycle[0]));
        void'(pending_cycle.pop_front());
        void'(pending_data.pop_front());
      end
    end
  end

  // March C- reference: the expected BIST operation of each access cycle
  int bist_ops [5];
  int bist_pair_now = -1;

  function automatic void expected_op(int number, output bit is_write, output int op_address, output logic [63:0] data);
    int background = number / 5120;
    int offset = number % 5120;
    int element;
    int index;
    int op;
    bit value;
    if (offset < 512) begin
      element = 0;
      index = offset;
      op = 0;
    end else if (offset < 4608) begin
      element = 1 + (offset - 512) / 1024;
      index = ((offset - 512) % 1024) / 2;
      op = (offset - 512) % 2;
    end else begin
      element = 5;
      index = offset - 4608;
      op = 0;
    end
    is_write = (element == 0) || (op == 1);
    op_address = (element == 3 || element == 4) ? 511 - index : index;
    if (is_write) value = (element == 1 || element == 3);
    else value = (element == 2 || element == 4);
    for (int position = 0; position < 64; position++) begin
      data[position] = value ^ (background[0] & (op_address[0] ^ position[0]));
    end
  endfunction

  always @(posedge clk) begin
    if (core_rst_n && u_dut.pair_access != 5'd0) begin
      int pair;
      bit is_write;
      int op_address;
      logic [63:0] data;
      pair = $clog2(u_dut.pair_access);
      check(u_dut.pair_enable == u_dut.pair_access, "BIST access outside its pair's A_BIST_EN");
      if (pair != bist_pair_now) begin
        check(pair == bist_pair_now + 1, $sformatf("pair %0d follows pair %0d", pair, bist_pair_now));
        check(bist_pair_now < 0 || bist_ops[bist_pair_now] == 10240, "pair left before 10,240 operations");
        bist_pair_now = pair;
        bist_ops[pair] = 0;
      end
      expected_op(bist_ops[pair], is_write, op_address, data);
      check(u_dut.bist_write == is_write && u_dut.bist_read == !is_write,
            $sformatf("pair %0d operation %0d: write %0d read %0d", pair, bist_ops[pair], u_dut.bist_write, u_dut.bist_read));
      check(u_dut.bist_address == 9'(op_address), $sformatf("pair %0d operation %0d: address %0d, expected %0d", pair, bist_ops[pair], u_dut.bist_address, op_address));
      check(u_dut.bist_write_data == data, $sformatf("pair %0d operation %0d: data %h, expected %h", pair, bist_ops[pair], u_dut.bist_write_data, data));
      bist_ops[pair]++;
    end
    if (bist_start) bist_pair_now = -1;
  end

  // One request a cycle, set just after the clock edge
  task automatic request_write(int word_address, logic [639:0] data);
    #1;
    write      = 1'b1;
    read       = 1'b0;
    address    = 9'(word_address);
    write_data = data;
    @(posedge clk);
    #1 write = 1'b0;
  endtask

  task automatic request_read(int word_address, logic [639:0] expected);
    #1;
    read    = 1'b1;
    write   = 1'b0;
    address = 9'(word_address);
    @(posedge clk);
    pending_cycle.push_back(cycle);
    pending_data.push_back(expected);
    #1 read = 1'b0;
  endtask

  task automatic wait_reads();
    repeat (5) @(posedge clk);
    check(pending_cycle.size() == 0, $sformatf("%0d reads never returned", pending_cycle.size()));
  endtask

  // Run BIST to completion and return its length in cycles
  task automatic run_bist(output int cycles);
    int begin_cycle;
    #1 bist_start = 1'b1;
    @(posedge clk);
    begin_cycle = cycle;
    #1 bist_start = 1'b0;
    @(posedge clk);
    #1;
    check(bist_running && !bist_done, "BIST not running after its start");
    check(bist_fail == 10'd0, "fail flags not cleared at the start");
    while (!bist_done && cycle - begin_cycle < 60000) @(posedge clk);
    cycles = cycle - begin_cycle;
    check(bist_done, "BIST never finished");
    check(!bist_running, "BIST still running when done");
  endtask

  initial begin
    int cycles;

    $display("factor_store_tb: reset");
    repeat (4) @(posedge clk);
    check(!bist_running && !bist_done && !read_valid, "status high in reset");
    #1;
    rst_n = 1'b1;
    trst_n = 1'b1;
    repeat (3) @(posedge clk);

    $display("factor_store_tb: write and read back single words");
    request_write(0, word_for(0));
    request_write(511, word_for(511));
    request_write(170, word_for(170));
    request_read(0, word_for(0));
    @(posedge clk);
    request_read(511, word_for(511));
    request_read(170, word_for(170));
    wait_reads();

    $display("factor_store_tb: back-to-back reads and a read right after a write");
    for (int index = 0; index < 8; index++) request_write(2 * index + 1, word_for(1000 + index));
    for (int index = 0; index < 8; index++) request_read(2 * index + 1, word_for(1000 + index));
    request_write(42, word_for(42));
    request_read(42, word_for(42));
    request_write(42, word_for(43));
    request_read(42, word_for(43));
    wait_reads();

    $display("factor_store_tb: BIST on the macro models, with a read in the start cycle");
    #1;
    read = 1'b1;
    address = 9'd0;
    bist_start = 1'b1;
    @(posedge clk);
    pending_cycle.push_back(cycle);
    pending_data.push_back(word_for(0));
    #1;
    read = 1'b0;
    bist_start = 1'b0;
    begin
      int begin_cycle;
      begin_cycle = cycle;
      while (!bist_done && cycle - begin_cycle < 60000) @(posedge clk);
      cycles = cycle - begin_cycle;
    end
    check(bist_done && bist_fail == 10'd0, $sformatf("BIST on good macros: done %0d, fail %b", bist_done, bist_fail));
    $display("factor_store_tb: BIST took %0d cycles", cycles);
    check(cycles >= 51200 && cycles <= 51220, $sformatf("BIST took %0d cycles, expected 51,200 and a few", cycles));
    check(bist_pair_now == 4 && bist_ops[4] == 10240, "BIST did not run 10,240 operations on each of the five pairs");
    repeat (100) @(posedge clk);
    check(bist_done && bist_fail == 10'd0, "BIST result not held");

    $display("factor_store_tb: functional access after BIST");
    request_write(300, word_for(300));
    request_read(300, word_for(300));
    wait_reads();

    $display("factor_store_tb: BIST with bit 17 of macro 3 stuck at 1");
    force u_dut.u_sram_3.read_data[17] = 1'b1;
    run_bist(cycles);
    release u_dut.u_sram_3.read_data[17];
    $display("factor_store_tb: BIST took %0d cycles", cycles);
    check(bist_fail == 10'b00_0000_1000, $sformatf("fail flags %b, expected macro 3 only", bist_fail));

    $display("factor_store_tb: BIST with bit 62 of macro 8 stuck at 0");
    force u_dut.u_sram_8.read_data[62] = 1'b0;
    run_bist(cycles);
    release u_dut.u_sram_8.read_data[62];
    check(bist_fail == 10'b01_0000_0000, $sformatf("fail flags %b, expected macro 8 only", bist_fail));
    repeat (50) @(posedge clk);
    check(bist_fail == 10'b01_0000_0000 && bist_done, "fail flags not held");

    $display("factor_store_tb: a core reset alone keeps done and the fail flags");
    #1 rst_n = 1'b0;
    repeat (3) @(posedge clk);
    check(bist_fail == 10'b01_0000_0000 && bist_done, "done or the fail flags cleared by a core reset");
    #1 rst_n = 1'b1;
    repeat (5) @(posedge clk);
    check(bist_fail == 10'b01_0000_0000 && bist_done && !bist_running,
          $sformatf("after a core reset: done %0d, fail flags %b, expected done and macro 8", bist_done, bist_fail));

    $display("factor_store_tb: trst_n alone keeps them, both resets together clear them");
    #1 trst_n = 1'b0;
    repeat (3) @(posedge clk);
    check(bist_fail == 10'b01_0000_0000 && bist_done, "done or the fail flags cleared by trst_n alone");
    #1 rst_n = 1'b0;
    #1 check(!bist_done && bist_fail == 10'd0, "done or the fail flags kept with both resets asserted");
    repeat (3) @(posedge clk);
    #1;
    trst_n = 1'b1;
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    check(!bist_done && bist_fail == 10'd0 && !bist_running, "BIST status set after both resets");

    $display("factor_store_tb: fault in the last read only, seen before done");
    #1 bist_start = 1'b1;
    @(posedge clk);
    #1 bist_start = 1'b0;
    wait (u_dut.u_mbist.state == u_dut.u_mbist.FALL && u_dut.u_mbist.pair == 3'd4);
    force u_dut.u_sram_9.read_data[0] = 1'b0;
    @(posedge bist_done);
    check(bist_fail == 10'b10_0000_0000, $sformatf("fail flags %b when done rose, expected macro 9 only", bist_fail));
    release u_dut.u_sram_9.read_data[0];

    $display("factor_store_tb: core reset in the middle of BIST");
    #1 bist_start = 1'b1;
    @(posedge clk);
    #1 bist_start = 1'b0;
    repeat (12345) @(posedge clk);
    check(bist_running && !bist_done && bist_fail == 10'd0, "BIST not running before the reset");
    check(u_dut.pair_access != 5'd0, "no BIST access at the reset");
    #3 rst_n = 1'b0;

    // Check that A_BIST_EN falls one cycle after the last access
    @(posedge clk);
    #1 check(u_dut.pair_access == 5'd0 && u_dut.pair_enable != 5'd0,
             $sformatf("A_BIST_MEN %b and A_BIST_EN %b one cycle into the reset, expected 0 and held", u_dut.pair_access,
                       u_dut.pair_enable));
    @(posedge clk);
    #1 check(u_dut.pair_enable == 5'd0, "A_BIST_EN held two cycles into the reset");
    repeat (2) @(posedge clk);
    check(!bist_running && !bist_done && bist_fail == 10'd0, "BIST running, or a result set, after a core reset stopped it");
    check(u_dut.pair_enable == 5'd0, "A_BIST_EN still high in reset");
    #1 rst_n = 1'b1;
    repeat (3) @(posedge clk);
    request_write(5, word_for(5));
    request_read(5, word_for(5));
    wait_reads();

    if (errors == 0) begin
      $display("factor_store_tb: PASS");
      $display("1 passed, 0 failed");
    end else begin
      $display("factor_store_tb: FAIL with %0d errors", errors);
      $display("0 passed, 1 failed");
    end
    $finish;
  end

  initial begin
    #3000000;
    $display("factor_store_tb: FAIL, time-out");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
