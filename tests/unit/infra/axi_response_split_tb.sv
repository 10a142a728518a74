// AXI slave response across a core reset at any clk phase

`timescale 1ns / 1ps

module axi_response_split_tb;

  // Run clk at 115 MHz and aclk at half of it, rising edges aligned
  localparam real CLK_PERIOD = 8.696;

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
  logic        bready = 1'b1;
  logic [11:0] araddr = '0;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        rready = 1'b1;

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
    .reg_rdata        (reg_rdata),
    .reg_error        (reg_error)
  );

  // Model the register file as the sequencer keeps it
  localparam logic [11:0] ACTIVE_MASK_OFFSET = 12'h010;
  localparam logic [11:0] LEAVE_MASK_OFFSET  = 12'h014;
  localparam logic [7:0]  ACTIVE_MASK_RESET  = 8'hFF;
  localparam logic [7:0]  LEAVE_MASK_RESET   = 8'h00;
  localparam logic [7:0]  ACTIVE_MASK_VALUE  = 8'h5A;
  localparam logic [7:0]  LEAVE_MASK_VALUE   = 8'h3C;

  logic [7:0] active_mask;
  logic [7:0] leave_mask;
  logic [7:0] write_mask;
  logic       mapped;

  assign mapped     = reg_addr == ACTIVE_MASK_OFFSET[11:2] || reg_addr == LEAVE_MASK_OFFSET[11:2];
  assign reg_error  = reg_valid & ~mapped;
  assign write_mask = {8{reg_wstrb[0]}};

  // Clear both registers at once with the synchronized core reset
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      active_mask <= ACTIVE_MASK_RESET;
      leave_mask  <= LEAVE_MASK_RESET;
    end else if (reg_valid && reg_write) begin
      if (reg_addr == ACTIVE_MASK_OFFSET[11:2]) begin
        active_mask <= (active_mask & ~write_mask) | (reg_wdata[7:0] & write_mask);
      end
      if (reg_addr == LEAVE_MASK_OFFSET[11:2]) begin
        leave_mask <= (leave_mask & ~write_mask) | (reg_wdata[7:0] & write_mask);
      end
    end
  end

  // Drive read data only in a read strobe's cycle
  always_comb begin
    reg_rdata = '0;
    if (reg_valid && !reg_write) begin
      if (reg_addr == ACTIVE_MASK_OFFSET[11:2]) begin
        reg_rdata = {24'd0, active_mask};
      end else if (reg_addr == LEAVE_MASK_OFFSET[11:2]) begin
        reg_rdata = {24'd0, leave_mask};
      end
    end
  end

  // Report the first errors and count the rest
  task automatic check(bit condition, string message);
    if (!condition) begin
      errors++;
      if (errors <= 12) begin
        $display("ERROR at %0t: %s", $time, message);
      end
    end
  endtask

  // Count the responses that the master takes
  int          responses = 0;
  logic [1:0]  last_response;
  logic [31:0] last_data;

  always @(posedge aclk) begin
    if (bvalid && bready) begin
      responses++;
      last_response = bresp;
      last_data = '0;
    end
    if (rvalid && rready) begin
      responses++;
      last_response = rresp;
      last_data = rdata;
    end
  end

  // Count the strobes issued after rst_n falls
  bit reset_fallen = 1'b0;
  int late_strobes = 0;

  always @(posedge clk) begin
    if (reg_valid && reset_fallen) begin
      late_strobes++;
    end
  end

  // Record the response flops after each clk edge
  bit          recording = 1'b0;
  real         edge_times[$];
  logic        edge_acks[$];
  logic [31:0] edge_data[$];
  logic        edge_strobes[$];

  always @(posedge clk) begin
    if (recording) begin
      #0.01;
      edge_times.push_back($realtime);
      edge_acks.push_back(u_dut.ack_q);
      edge_data.push_back(u_dut.response_data_q);
      edge_strobes.push_back(u_dut.reg_valid_q);
    end
  end

  // Keep a run without a reset, by clk edge after the handshake
  localparam int FIRST_EDGE = -3;
  localparam int LAST_EDGE  = 8;

  real         handshake_delay;
  int          strobe_start_edge;
  int          strobe_end_edge;
  logic        reference_ack [FIRST_EDGE:LAST_EDGE];
  logic [31:0] reference_data [FIRST_EDGE:LAST_EDGE];
  logic        reference_loading [FIRST_EDGE:LAST_EDGE];

  // Hold one run's reset, split and handshake
  real         fall_time;
  bit          split;
  int          split_edge;
  logic [7:0]  value_at_fall;
  logic        split_ack;
  logic [31:0] split_data;
  real         handshake_time;
  real         run_start;

  // Put back the split that the reset's paths can leave just after an edge.
  // Slow paths still take the value from before the reset: ack_q and bits 31:4 of
  // response_data_q. Bits 3:0 take the cleared read data if the strobe was loading
  // them at that edge, and otherwise keep what the flops hold.
  task automatic force_split();
    split_ack  = reference_ack[split_edge];
    split_data = reference_data[split_edge];
    if (reference_loading[split_edge]) begin
      split_data[3:0] = reg_rdata[3:0];
    end else begin
      split_data[3:0] = u_dut.response_data_q[3:0];
    end
    u_dut.ack_q = split_ack;
    u_dut.response_data_q = split_data;
  endtask

  // Write ACTIVE_MASK and wait for the answer
  task automatic preset_write();
    int responses_before = responses;
    #1;
    awaddr  = ACTIVE_MASK_OFFSET;
    wdata   = {24'd0, ACTIVE_MASK_VALUE};
    awvalid = 1'b1;
    wvalid  = 1'b1;
    for (int edge_count = 0; edge_count < 20 && responses == responses_before; edge_count++) begin
      bit handshake;
      @(negedge aclk);
      handshake = awvalid && awready;
      @(posedge aclk);
      #1;
      if (handshake) begin
        awvalid = 1'b0;
        wvalid  = 1'b0;
      end
    end
    check(responses == responses_before + 1 && last_response == 2'b00 && active_mask == ACTIVE_MASK_VALUE,
          $sformatf("write of ACTIVE_MASK before the access: %0d responses, the last %0d, ACTIVE_MASK %h",
                    responses - responses_before, last_response, active_mask));
  endtask

  // Run one access, rst_n falling fall_offset after the aclk edge before the offer
  task automatic run_access(bit as_read, bit with_reset, real fall_offset);
    // Reset both domains
    rst_n   = 1'b0;
    aresetn = 1'b0;
    repeat (4) @(posedge aclk);
    #1;
    rst_n   = 1'b1;
    aresetn = 1'b1;
    repeat (6) @(posedge aclk);
    preset_write();

    // Start the reset's thread at the aclk edge before the offer
    responses      = 0;
    late_strobes   = 0;
    reset_fallen   = 1'b0;
    handshake_time = 0.0;
    value_at_fall  = 'x;
    @(posedge aclk);
    run_start = $realtime;
    recording = !with_reset;
    fall_time = run_start + fall_offset;
    if (with_reset) begin
      fork
        begin
          #(fall_time - $realtime);
          value_at_fall = as_read ? active_mask : leave_mask;
          rst_n = 1'b0;
          reset_fallen = 1'b1;
          if (split) begin
            @(posedge clk);
            #0.01;
            force_split();
          end
        end
      join_none
    end

    // Offer the access and drop it after the handshake
    #1;
    if (as_read) begin
      araddr  = ACTIVE_MASK_OFFSET;
      arvalid = 1'b1;
    end else begin
      awaddr  = LEAVE_MASK_OFFSET;
      wdata   = {24'd0, LEAVE_MASK_VALUE};
      awvalid = 1'b1;
      wvalid  = 1'b1;
    end
    for (int edge_count = 0; edge_count < 24; edge_count++) begin
      bit handshake;
      @(negedge aclk);
      handshake = arvalid && arready || awvalid && awready;
      @(posedge aclk);
      if (handshake) begin
        handshake_time = $realtime - run_start;
      end
      #1;
      if (handshake) begin
        arvalid = 1'b0;
        awvalid = 1'b0;
        wvalid  = 1'b0;
      end
    end
    arvalid   = 1'b0;
    awvalid   = 1'b0;
    wvalid    = 1'b0;
    recording = 1'b0;

    // Release the core and look for a late strobe.
    // The reset is held until the access has had time for its answer, so that
    // the slave cannot accept it again after the release.
    rst_n = 1'b1;
    repeat (8) @(posedge aclk);
  endtask

  // Check for one answer, OKAY with the value before the reset or SLVERR with zero
  task automatic check_answer(bit as_read, string what);
    check(responses == 1, $sformatf("%s: %0d responses, expected one", what, responses));
    check(last_response == 2'b00 || last_response == 2'b10,
          $sformatf("%s: answered %0d, expected OKAY or SLVERR", what, last_response));
    if (as_read && last_response == 2'b00) begin
      check(last_data == {24'd0, ACTIVE_MASK_VALUE},
            $sformatf("%s: OKAY with rdata %h, expected %h", what, last_data, ACTIVE_MASK_VALUE));
    end
    if (as_read && last_response == 2'b10) begin
      check(last_data == 32'd0, $sformatf("%s: SLVERR with rdata %h, expected zero", what, last_data));
    end
    if (as_read) begin
      check(value_at_fall == ACTIVE_MASK_VALUE,
            $sformatf("%s: ACTIVE_MASK %h when rst_n fell, expected %h", what, value_at_fall, ACTIVE_MASK_VALUE));
    end
    if (!as_read && last_response == 2'b00) begin
      check(value_at_fall == LEAVE_MASK_VALUE,
            $sformatf("%s: write answered OKAY, but LEAVE_MASK was %h when rst_n fell", what, value_at_fall));
    end
    check(late_strobes == 0, $sformatf("%s: %0d strobes after rst_n fell", what, late_strobes));
    check(active_mask == ACTIVE_MASK_RESET && leave_mask == LEAVE_MASK_RESET,
          $sformatf("%s: after the reset ACTIVE_MASK %h and LEAVE_MASK %h, expected %h and %h", what,
                    active_mask, leave_mask, ACTIVE_MASK_RESET, LEAVE_MASK_RESET));
  endtask

  // Run an access without a reset and keep its response flops edge by edge
  task automatic run_reference(bit as_read, string kind);
    int handshake_index;

    edge_times.delete();
    edge_acks.delete();
    edge_data.delete();
    edge_strobes.delete();
    split = 1'b0;
    run_access(as_read, 1'b0, 0.0);
    check(responses == 1 && last_response == 2'b00 && (!as_read || last_data == {24'd0, ACTIVE_MASK_VALUE}),
          $sformatf("%s without a reset: %0d responses, the last %0d with %h", kind, responses, last_response,
                    last_data));
    if (!as_read) begin
      check(leave_mask == LEAVE_MASK_VALUE, $sformatf("%s without a reset: LEAVE_MASK %h", kind, leave_mask));
    end

    // Find the handshake edge among the recorded edges
    handshake_delay = handshake_time;
    handshake_index = -1;
    foreach (edge_times[index]) begin
      real distance = edge_times[index] - 0.01 - (run_start + handshake_delay);
      if (distance > -0.05 && distance < 0.05) begin
        handshake_index = index;
      end
    end
    check(handshake_index + FIRST_EDGE >= 1 && handshake_index + LAST_EDGE < edge_times.size(),
          $sformatf("%s without a reset: handshake edge not recorded", kind));

    // Keep each edge's values and find the strobe
    strobe_start_edge = LAST_EDGE + 1;
    strobe_end_edge   = LAST_EDGE + 1;
    for (int edge_index = FIRST_EDGE; edge_index <= LAST_EDGE; edge_index++) begin
      int index = handshake_index + edge_index;
      reference_ack[edge_index]     = edge_acks[index];
      reference_data[edge_index]    = edge_data[index];
      reference_loading[edge_index] = edge_strobes[index - 1];
      if (edge_strobes[index] && strobe_start_edge > LAST_EDGE) begin
        strobe_start_edge = edge_index;
        strobe_end_edge   = edge_index + 1;
      end
    end
    check(strobe_end_edge <= LAST_EDGE, $sformatf("%s without a reset: no strobe", kind));
    $display("axi_response_split_tb: %s without a reset: OKAY%s, handshake %.3f ns after the aclk edge before the offer, strobe from clk edge %0d to %0d after it",
             kind, as_read ? $sformatf(" with %h", last_data) : "", handshake_delay, strobe_start_edge,
             strobe_end_edge);
  endtask

  // Time a clk edge from the aclk edge before the offer
  function automatic real edge_offset(int edge_index);
    return handshake_delay + edge_index * CLK_PERIOD;
  endfunction

  // Sweep rst_n over the clk cycle before one edge, then split that edge
  task automatic sweep_edge(bit as_read, string kind, int edge_index);
    int    okay = 0;
    int    slverr = 0;
    string split_answer;
    string mark = "";

    if (edge_index == strobe_start_edge)
      mark = " (strobe starts)";
    if (edge_index == strobe_end_edge)
      mark = " (strobe ends)";
    if (edge_index == 0)
      mark = " (handshake)";

    // Fall 6 ps after the previous edge, then every 0.1 ns up to 0.1 ns before this one
    split = 1'b0;
    for (int step = 87; step >= 1; step--) begin
      real before_edge = (step == 87) ? CLK_PERIOD - 0.006 : 0.1 * step;
      string what = $sformatf("%s, rst_n %.3f ns before clk edge %0d", kind, before_edge, edge_index);
      run_access(as_read, 1'b1, edge_offset(edge_index) - before_edge);
      check_answer(as_read, what);
      if (last_response == 2'b00)
        okay++;
      else
        slverr++;
    end

    // Fall 0.1 ns before the edge and split it
    split = 1'b1;
    split_edge = edge_index;
    run_access(as_read, 1'b1, edge_offset(edge_index) - 0.1);
    check_answer(as_read, $sformatf("%s, rst_n 0.1 ns before clk edge %0d, split after it", kind, edge_index));
    split = 1'b0;
    split_answer = last_response == 2'b00 ? "OKAY" : "SLVERR";

    $display("axi_response_split_tb: %s, rst_n 8.69 to 0.1 ns before clk edge %0d%s: %0d OKAY, %0d SLVERR; split after the edge (ack_q %0d, response_data_q %h): %s",
             kind, edge_index, mark, okay, slverr, split_ack, split_data, split_answer);
  endtask

  initial begin
    $display("axi_response_split_tb: reset");

    // Read ACTIVE_MASK with the split at the strobe's end
    run_reference(1'b1, "read of ACTIVE_MASK");
    split = 1'b1;
    split_edge = strobe_end_edge;
    run_access(1'b1, 1'b1, edge_offset(strobe_end_edge) - 0.1);
    split = 1'b0;
    check(split_ack == 1'b1 && split_data == 32'h0000_0050,
          $sformatf("split at the strobe's end: ack_q %0d and response_data_q %h, expected 1 and 00000050",
                    split_ack, split_data));
    check_answer(1'b1, "read, rst_n 0.1 ns before the strobe's end, split after it");
    $display("axi_response_split_tb: read of ACTIVE_MASK after writing %h, rst_n 0.1 ns before the edge that ends the strobe, ack_q %0d and response_data_q %h after it: %s, rdata %h",
             ACTIVE_MASK_VALUE, split_ack, split_data, last_response == 2'b00 ? "OKAY" : "SLVERR", last_data);

    // Sweep reads across the whole access
    for (int edge_index = FIRST_EDGE; edge_index <= LAST_EDGE; edge_index++) begin
      sweep_edge(1'b1, "read", edge_index);
    end

    // Sweep writes across the whole access
    run_reference(1'b0, "write of LEAVE_MASK");
    for (int edge_index = FIRST_EDGE; edge_index <= LAST_EDGE; edge_index++) begin
      sweep_edge(1'b0, "write", edge_index);
    end

    if (errors == 0) begin
      $display("axi_response_split_tb: PASS");
      $display("1 passed, 0 failed");
    end else begin
      $display("axi_response_split_tb: FAIL with %0d errors", errors);
      $display("0 passed, 1 failed");
    end
    $finish;
  end

  initial begin
    #5000000;
    $display("axi_response_split_tb: FAIL, time-out");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
