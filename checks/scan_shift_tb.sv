// Scan shift and capture on the netlist

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS       = 8;
  localparam int  MAX_LENGTH   = 8192;
  localparam real TCK_HALF     = 20.0;
  localparam real CLK_HALF     = 4.348;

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
  int           lengths[CHAINS];
  int           inversions[CHAINS];
  int           longest;

  dawsonite_vpc dut (.*);

  // Functional clocks run on, so the root muxes must keep them out
  always #(CLK_HALF) clk = ~clk;
  always @(posedge clk) aclk <= ~aclk;
  always #(TCK_HALF) tck = ~tck;

  task automatic error(input string message);
    $display("scan: ERROR: %s", message);
    errors++;
  endtask

  `include "netsim_tap.svh"

  // Read the traced chain lengths
  task automatic read_chains(input string path);
    int file;
    int chain;
    int flops;
    int lockups;
    int parity;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan: FAIL, cannot open %s", path);
      $fatal(1, "no chain file");
    end
    longest = 0;
    for (int index = 0; index < CHAINS; index++) begin
      if ($fscanf(file, "%d %d %d %d", chain, flops, lockups, parity) != 4 || chain != index || flops < 2) begin
        $display("scan: FAIL, %s has no line for chain %0d", path, index);
        $fatal(1, "bad chain file");
      end
      lengths[index] = flops;
      inversions[index] = parity;
      if (flops > longest)
        longest = flops;
      $display("scan: chain %0d has %0d scan flops and %0d lockup latches in the netlist", index, flops, lockups);
    end
    $fclose(file);
    if (3 * longest > MAX_LENGTH) begin
      $display("scan: FAIL, chain of %0d flops exceeds the bench's buffers", longest);
      $fatal(1, "chain too long");
    end
  endtask

  // Enter test mode through the TAP with the core and AXI resets asserted
  task automatic enter_test_mode();
    logic [31:0] readback;
    rst_n = 1'b0;
    aresetn = 1'b0;
    trst_n = 1'b0;
    repeat (4) @(posedge tck);
    trst_n = 1'b1;
    repeat (2) @(posedge tck);
    tap_reset();
    tap_instruction(4'b1000);
    tap_data(1, 32'h1, readback);
    tap_data(1, 32'h1, readback);
    if (readback[0] !== 1'b1)
      error($sformatf("TEST_MODE reads %b after writing 1", readback[0]));
    else
      $display("scan: test mode entered through the TAP at %0t", $time);
    repeat (2) @(posedge tck);
    rst_n = 1'b1;
    aresetn = 1'b1;
    repeat (2) @(posedge tck);
  endtask

  // Shift a pseudo-random sequence through every chain and find its latency
  task automatic shift_check();
    logic [31:0] lfsr[CHAINS];
    bit          sent[CHAINS][];
    logic        seen[CHAINS][];
    int          cycles;
    int          latency;
    int          unknown;
    bit          aligned;

    cycles = 2 * longest + 64;
    $display("scan: shifting %0d cycles of a pseudo-random sequence through every chain", cycles);
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'hACE1_0000 + 32'(chain * 7919 + 1);
      sent[chain] = new[cycles];
      seen[chain] = new[cycles];
    end
    scan_en = 1'b1;

    // Sample scan_out, then drive scan_in, after each falling edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge tck);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
      if (cycle % 1000 == 999)
        $display("scan: %0d of %0d shift cycles at %0t", cycle + 1, cycles, $time);
    end

    // Latency: the smallest delay at which every later bit agrees
    for (int chain = 0; chain < CHAINS; chain++) begin
      latency = -1;
      for (int delay = 1; delay < cycles - 64 && latency < 0; delay++) begin
        aligned = 1'b1;
        for (int cycle = delay; cycle < cycles && aligned; cycle++)
          if (seen[chain][cycle] !== (sent[chain][cycle - delay] ^ inversions[chain][0]))
            aligned = 1'b0;
        if (aligned)
          latency = delay;
      end
      unknown = 0;
      for (int cycle = lengths[chain]; cycle < cycles; cycle++)
        if ($isunknown(seen[chain][cycle]))
          unknown++;
      if (latency != lengths[chain] || unknown != 0)
        error($sformatf("chain %0d: the sequence appears after %0d cycles with %0d unknown bits, the netlist has %0d scan flops",
                        chain, latency, unknown, lengths[chain]));
      else
        $display("scan: chain %0d: the sequence appears after %0d cycles, every later bit agrees",
                 chain, latency);
    end
  endtask

  // Load a pattern, pulse one capture clock and compare the unloaded chains
  task automatic capture_check(input string directory);
    string loads[CHAINS];
    string expected[CHAINS];
    int    load_file;
    int    expect_file;
    int    offset;
    int    compared;
    int    mismatches;
    int    chain_mismatches[CHAINS];
    int    unknown_seen;
    logic  value;

    load_file = $fopen({directory, "/capture_load.txt"}, "r");
    expect_file = $fopen({directory, "/capture_expect.txt"}, "r");
    if (load_file == 0 || expect_file == 0) begin
      $display("scan: FAIL, cannot open the capture files in %s", directory);
      $fatal(1, "no capture files");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(load_file, "%s", loads[chain]) != 1 || $fscanf(expect_file, "%s", expected[chain]) != 1 ||
          loads[chain].len() != lengths[chain] || expected[chain].len() != lengths[chain]) begin
        $display("scan: FAIL, capture files do not fit chain %0d", chain);
        $fatal(1, "bad capture files");
      end
    end
    $fclose(load_file);
    $fclose(expect_file);

    // Load, shorter chains first taking filler zeros
    $display("scan: loading the capture pattern in %0d cycles", longest);
    scan_en = 1'b1;
    for (int cycle = 0; cycle < longest; cycle++) begin
      @(negedge tck);
      for (int chain = 0; chain < CHAINS; chain++) begin
        offset = cycle - (longest - lengths[chain]);
        scan_in[chain] = offset < 0 ? 1'b0 : (loads[chain][offset] == "1");
      end
    end

    // Capture with scan_en low for one rising edge
    @(negedge tck);
    scan_en = 1'b0;
    scan_in = '0;
    @(negedge tck);
    scan_en = 1'b1;
    $display("scan: captured at %0t", $time);

    // Unload and compare every predicted bit
    compared = 0;
    mismatches = 0;
    chain_mismatches = '{default: 0};
    unknown_seen = 0;
    for (int cycle = 0; cycle < longest; cycle++) begin
      if (cycle > 0)
        @(negedge tck);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= lengths[chain])
          continue;
        value = scan_out[chain];
        if (expected[chain][cycle] == "x") begin
          if ($isunknown(value))
            unknown_seen++;
        end else begin
          compared++;
          if (value !== (expected[chain][cycle] == "1")) begin
            mismatches++;
            chain_mismatches[chain]++;
            if (chain_mismatches[chain] <= 10)
              error($sformatf("chain %0d: unload bit %0d is %b, the netlist gives %s",
                              chain, cycle, value, expected[chain][cycle]));
          end
        end
      end
    end
    for (int chain = 0; chain < CHAINS; chain++)
      if (chain_mismatches[chain] > 10)
        error($sformatf("chain %0d: %0d captured bits differ in all", chain, chain_mismatches[chain]));
    $display("scan: capture: %0d predicted bits compared, %0d differ; %0d unpredicted bits were unknown",
             compared, mismatches, unknown_seen);
  endtask

  initial begin
    string chain_file;
    string capture_directory;

    tms = 1'b1;
    tdi = 1'b0;
    mat_tdata = '0;
    mat_tvalid = 1'b0;
    mat_tlast = 1'b0;
    coef_tready = 1'b0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("scan: FAIL, no +chains=FILE");
      $fatal(1, "no chain file");
    end
    read_chains(chain_file);
    enter_test_mode();
    shift_check();
    if ($value$plusargs("capture=%s", capture_directory))
      capture_check(capture_directory);

    if (errors == 0) begin
      $display("scan: PASS");
    end else begin
      $display("scan: FAIL with %0d errors", errors);
      $error("scan check failed");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #20ms;
    $display("scan: FAIL, watchdog");
    $fatal(1, "watchdog");
  end

endmodule
