diff --git a/design.json b/design.json
index b2470aa..e21ae16 100644
--- a/design.json
+++ b/design.json
@@ -39,7 +39,8 @@
     "timescale": "1ns/1ps",
     "seconds": 40,
     "plusargs": ["+test=workload", "+test=masks", "+test=stalls +seed=1", "+test=stalls +seed=2",
-                 "+test=resets", "+test=errors", "+test=bist", "+test=axi", "+test=solve"]
+                 "+test=resets", "+test=errors", "+test=bist", "+test=axi", "+test=solve",
+                 "+test=axi_reset_test_mode", "+test=reset_phases"]
   },
   "spec": "doc/spec.rst",
   "model": "model/vpc_model.py",
diff --git a/tb/dawsonite_vpc_tb.sv b/tb/dawsonite_vpc_tb.sv
index 439101f..f97e0e9 100644
--- a/tb/dawsonite_vpc_tb.sv
+++ b/tb/dawsonite_vpc_tb.sv
@@ -2332,6 +2332,407 @@ module dawsonite_vpc_tb;
     run_update_pass(index);
   endtask
 
+  // ---------------------------------------------------------------------------
+  // Test-mode AXI master. In test mode aclk and clk come from tck, so this master drives 10 ns after a rising
+  // edge of tck and samples 10 ns before the next one. A pulse from 12 to 17 ns after a rising edge sees no edge.
+
+  localparam int TEST_WAIT_LIMIT   = 32;
+  localparam int TEST_ACCEPT_EDGES = 4;
+  localparam int RESET_AXI         = 0;
+  localparam int RESET_CORE        = 1;
+
+  int test_accept_edges_most = 0;
+  int dropped_writes_done = 0;
+
+  task automatic enter_test_mode();
+    logic [31:0] shifted;
+    note("test_mode set through the TAP while rst_n and aresetn are asserted");
+    @(clk_drive_event);
+    rst_n = 1'b0;
+    aresetn = 1'b0;
+    tap_logic_reset();
+    tap_select(IR_TEST_MODE);
+    tap_data(1, 32'h1, shifted);
+    tap_data(1, 32'h1, shifted);
+    if (shifted[0] !== 1'b1)
+      fail("TEST_MODE does not read 1 after 1 was written");
+    @(posedge tck);
+    #(12.0);
+    rst_n = 1'b1;
+    aresetn = 1'b1;
+    repeat (4) @(posedge tck);
+  endtask
+
+  task automatic leave_test_mode();
+    logic [31:0] shifted;
+    note("test_mode cleared through the TAP while rst_n and aresetn are asserted");
+    @(posedge tck);
+    #(12.0);
+    rst_n = 1'b0;
+    aresetn = 1'b0;
+    tap_data(1, 32'h0, shifted);
+    if (shifted[0] !== 1'b1)
+      fail("TEST_MODE did not read 1 in test mode");
+    wait_clk(8);
+    @(aclk_drive_event);
+    rst_n = 1'b1;
+    aresetn = 1'b1;
+    wait_clk(8);
+    reg_check(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "first read after leaving test mode");
+  endtask
+
+  // Name strings of the test-mode cases
+  function automatic string access_name(input bit write);
+    if (write)
+      return "write";
+    return "read";
+  endfunction
+
+  function automatic string reset_name(input int reset);
+    if (reset == RESET_AXI)
+      return "aresetn";
+    return "rst_n";
+  endfunction
+
+  function automatic string pulse_name(input bit span);
+    if (span)
+      return "across two tck edges";
+    return "between two tck edges";
+  endfunction
+
+  // Offer an access at once
+  task automatic test_offer(input bit write, input logic [11:0] address, input logic [31:0] data);
+    if (write) begin
+      s_axi_awaddr = address;
+      s_axi_wdata = data;
+      s_axi_wstrb = 4'hF;
+      s_axi_awvalid = 1'b1;
+      s_axi_wvalid = 1'b1;
+    end else begin
+      s_axi_araddr = address;
+      s_axi_arvalid = 1'b1;
+    end
+  endtask
+
+  // Wait for the handshake, and return 10 ns after the edge that takes it, which is the Nth from the offer
+  task automatic test_wait_accept(input bit write, output bit accepted, output int edges);
+    accepted = 1'b0;
+    edges = 0;
+    while (edges < TEST_WAIT_LIMIT && !accepted) begin
+      @(negedge tck);
+      #(10.0);
+      accepted = write ? s_axi_awready === 1'b1 && s_axi_wready === 1'b1 : s_axi_arready === 1'b1;
+      edges++;
+    end
+    if (accepted && write)
+      write_response_due = 1'b1;
+    if (accepted && !write)
+      read_response_due = 1'b1;
+    @(posedge tck);
+    #(10.0);
+    s_axi_awvalid = 1'b0;
+    s_axi_wvalid = 1'b0;
+    s_axi_arvalid = 1'b0;
+  endtask
+
+  // Wait for the response with ready high, and return 10 ns after the edge that takes it
+  task automatic test_wait_response(input bit write, output bit answered, output logic [1:0] response,
+                                    output logic [31:0] data);
+    answered = 1'b0;
+    response = 2'bxx;
+    data = 'x;
+    for (int cycle = 0; cycle < TEST_WAIT_LIMIT && !answered; cycle++) begin
+      @(negedge tck);
+      #(10.0);
+      answered = write ? s_axi_bvalid === 1'b1 : s_axi_rvalid === 1'b1;
+    end
+    if (answered) begin
+      response = write ? s_axi_bresp : s_axi_rresp;
+      data = s_axi_rdata;
+      @(posedge tck);
+      #(10.0);
+    end
+    if (write)
+      write_response_due = 1'b0;
+    else
+      read_response_due = 1'b0;
+  endtask
+
+  // One access from the next rising edge of tck, answered OKAY
+  task automatic test_access(input bit write, input logic [11:0] address, input logic [31:0] data,
+                             input string what, output logic [31:0] read_data);
+    bit accepted;
+    bit answered;
+    int edges;
+    logic [1:0] response;
+    @(posedge tck);
+    #(10.0);
+    test_offer(write, address, data);
+    test_wait_accept(write, accepted, edges);
+    if (!accepted) begin
+      fail($sformatf("%s: the %s of %s was not accepted in %0d tck cycles", what, access_name(write),
+                     register_name(address), TEST_WAIT_LIMIT));
+      return;
+    end
+    test_wait_response(write, answered, response, read_data);
+    if (!answered || response !== RESP_OKAY)
+      fail($sformatf("%s: the %s of %s completed %b, answered %b", what, access_name(write),
+                     register_name(address), answered, response));
+  endtask
+
+  // Pulse one reset in test mode while an access waits, then offer the next access in the first cycle after it.
+  // The pulse sees no edge of tck, or spans two rising edges. Phase N puts it N edges after the handshake's edge.
+  task automatic test_mode_reset_case(input int reset, input bit span, input int phase, input bit old_write,
+                                      input bit new_write, input logic [7:0] marker);
+    string what;
+    logic [11:0] new_address = new_write ? REG_GROUP_FIRST : REG_ACTIVE_MASK;
+    logic [31:0] expected;
+    logic [31:0] data;
+    logic [1:0] response;
+    bit accepted;
+    bit answered;
+    int edges;
+    bit old_answered = 1'b0;
+    logic [1:0] old_response = 2'bxx;
+
+    what = $sformatf("%s %s, %s in flight, phase %0d, then a %s", reset_name(reset), pulse_name(span),
+                     access_name(old_write), phase, access_name(new_write));
+
+    // Set the register that the next read returns
+    test_access(1'b1, REG_ACTIVE_MASK, {24'b0, marker}, {what, ", marker"}, data);
+    expected = reset == RESET_CORE ? 32'hFF : {24'b0, marker};
+
+    // Offer the access that the reset meets, with its response held
+    s_axi_bready = 1'b0;
+    s_axi_rready = 1'b0;
+    @(posedge tck);
+    #(10.0);
+    test_offer(old_write, old_write ? REG_LEAVE_MASK : REG_ID, {24'b0, ~marker});
+    test_wait_accept(old_write, accepted, edges);
+    if (!accepted) begin
+      fail($sformatf("%s: the access before the reset was not accepted", what));
+      s_axi_bready = 1'b1;
+      s_axi_rready = 1'b1;
+      return;
+    end
+    repeat (phase) begin
+      @(posedge tck);
+      #(10.0);
+    end
+    #(2.0);
+
+    // Pulse the reset
+    if (reset == RESET_AXI)
+      aresetn = 1'b0;
+    else
+      rst_n = 1'b0;
+    s_axi_bready = 1'b1;
+    s_axi_rready = 1'b1;
+    if (span) begin
+
+      // Take a response to the waiting access in the reset, which a core reset answers
+      for (int cycle = 0; cycle < 2; cycle++) begin
+        @(negedge tck);
+        #(10.0);
+        if (!old_answered && (old_write ? s_axi_bvalid === 1'b1 : s_axi_rvalid === 1'b1)) begin
+          old_answered = 1'b1;
+          old_response = old_write ? s_axi_bresp : s_axi_rresp;
+        end
+      end
+      @(posedge tck);
+      #(12.0);
+    end else begin
+      #(5.0);
+    end
+    if (reset == RESET_AXI)
+      aresetn = 1'b1;
+    else
+      rst_n = 1'b1;
+    write_response_due = 1'b0;
+    read_response_due = 1'b0;
+
+    // Expect no answer to the waiting access after an AXI reset, and SLVERR after a core reset unless it came before
+    if (reset == RESET_AXI && old_answered)
+      fail($sformatf("%s: the access in flight was answered %b", what, old_response));
+    if (reset == RESET_CORE && !old_answered)
+      fail($sformatf("%s: the access in flight got no response in the core reset", what));
+    if (reset == RESET_CORE && old_answered && phase < 3 && old_response !== RESP_SLVERR)
+      fail($sformatf("%s: the access in flight was answered %b, expected SLVERR", what, old_response));
+
+    // Offer the next access in the first cycle after the reset
+    test_offer(new_write, new_address, {24'b0, marker ^ 8'h0F});
+    test_wait_accept(new_write, accepted, edges);
+    if (accepted && edges > TEST_ACCEPT_EDGES)
+      fail($sformatf("%s: the %s offered in the first cycle after %s was accepted at tck edge %0d, after edge %0d",
+                     what, access_name(new_write), reset_name(reset), edges, TEST_ACCEPT_EDGES));
+    if (accepted && edges > test_accept_edges_most)
+      test_accept_edges_most = edges;
+    if (!accepted) begin
+      fail($sformatf("%s: the %s offered in the first cycle after %s was not accepted in %0d tck cycles, %s",
+                     what, access_name(new_write), reset_name(reset), TEST_WAIT_LIMIT, "so the slave hangs"));
+
+      // Recover with an AXI reset across two rising edges of tck
+      aresetn = 1'b0;
+      repeat (2) @(posedge tck);
+      #(12.0);
+      aresetn = 1'b1;
+      return;
+    end
+    test_wait_response(new_write, answered, response, data);
+    if (!answered)
+      fail($sformatf("%s: no response to the %s offered in the first cycle after %s", what,
+                     access_name(new_write), reset_name(reset)));
+    else if (response !== RESP_OKAY)
+      fail($sformatf("%s: the %s after %s answered %b", what, access_name(new_write), reset_name(reset), response));
+    else if (!new_write && data !== expected)
+      fail($sformatf("%s: the read of ACTIVE_MASK after %s gave %h, expected %h", what, reset_name(reset), data,
+                     expected));
+
+    // Note whether a dropped write took effect, which the specification leaves open
+    if (reset == RESET_AXI && old_write) begin
+      test_access(1'b0, REG_LEAVE_MASK, '0, {what, ", dropped write"}, data);
+      if (data[7:0] === ~marker)
+        dropped_writes_done++;
+    end
+
+    // Read the written register back
+    if (new_write) begin
+      test_access(1'b0, REG_GROUP_FIRST, '0, {what, ", read back"}, data);
+      if (data !== {24'b0, marker ^ 8'h0F})
+        fail($sformatf("%s: GROUP_FIRST reads %h after the write of %h", what, data, marker ^ 8'h0F));
+    end
+  endtask
+
+  // Run every phase of an access with each pair of access kinds
+  task automatic test_mode_reset_phases(input int reset, input bit span, input int phases,
+                                        input logic [7:0] marker_base);
+    for (int phase = 0; phase < phases; phase++) begin
+      note($sformatf("%s %s at phase %0d of a read and of a write", reset_name(reset), pulse_name(span), phase));
+      test_accept_edges_most = 0;
+      dropped_writes_done = 0;
+      for (int kinds = 0; kinds < 4; kinds++)
+        test_mode_reset_case(reset, span, phase, kinds[1], kinds[0], marker_base + 8'(phase * 4 + kinds));
+      if (test_accept_edges_most == 0)
+        note($sformatf("phase %0d: no next access was accepted", phase));
+      else if (reset == RESET_AXI)
+        note($sformatf("phase %0d: next access accepted by tck edge %0d after the reset, %0d of 2 dropped %s",
+                       phase, test_accept_edges_most, dropped_writes_done, "writes took effect"));
+      else
+        note($sformatf("phase %0d: next access accepted by tck edge %0d after the reset", phase,
+                       test_accept_edges_most));
+    end
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // AXI reset run in test mode
+
+  task automatic run_axi_reset_test_mode();
+    enter_test_mode();
+    test_mode_reset_phases(RESET_AXI, 1'b0, 5, 8'h40);
+    leave_test_mode();
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Reset phases run
+
+  // Pulse aresetn at a phase of an access in functional mode, then offer the next access in the first aclk cycle
+  // after it. Phase N asserts it a quarter cycle after the Nth aclk edge from the handshake's edge.
+  task automatic axi_reset_case(input int phase, input bit old_write, input bit new_write, input logic [7:0] marker);
+    string what;
+    logic [31:0] data;
+    logic [1:0] read_response;
+    logic [1:0] write_response;
+    bit read_completed;
+    bit write_completed;
+
+    what = $sformatf("aresetn, %s in flight, phase %0d, then a %s", access_name(old_write), phase,
+                     access_name(new_write));
+    reg_write(REG_ACTIVE_MASK, {24'b0, marker});
+
+    // Offer the access that the reset meets, with its response held
+    response_delay = 64;
+    fork
+      begin
+        if (old_write) begin
+          write_busy = 1'b1;
+          axi_write(REG_LEAVE_MASK, {24'b0, ~marker}, 4'hF, write_response, write_completed);
+          write_busy = 1'b0;
+        end else begin
+          read_busy = 1'b1;
+          axi_read(REG_ID, data, read_response, read_completed);
+          read_busy = 1'b0;
+        end
+      end
+    join_none
+    while (!(old_write ? write_response_due : read_response_due))
+      @(aclk_sample_event);
+    @(aclk_drive_event);
+    wait_aclk(phase);
+    aresetn = 1'b0;
+    if (old_write) begin
+      wait_flag_clear(write_busy, 400, {what, ", write in flight"});
+      if (write_completed)
+        fail($sformatf("%s: the write in flight was answered %b", what, write_response));
+    end else begin
+      wait_flag_clear(read_busy, 400, {what, ", read in flight"});
+      if (read_completed)
+        fail($sformatf("%s: the read in flight was answered %b", what, read_response));
+    end
+    response_delay = 0;
+    wait_aclk(3);
+
+    // Offer the next access in the first cycle after the reset
+    fork
+      begin
+        @(aclk_drive_event);
+        aresetn = 1'b1;
+      end
+    join_none
+    if (new_write) begin
+      axi_write(REG_GROUP_FIRST, {24'b0, marker ^ 8'h0F}, 4'hF, write_response, write_completed);
+      if (!write_completed || write_response !== RESP_OKAY)
+        fail($sformatf("%s: the write after aresetn completed %b, answered %b", what, write_completed,
+                       write_response));
+      reg_check(REG_GROUP_FIRST, 32'hFFFF_FFFF, {24'b0, marker ^ 8'h0F}, {what, ", read back"});
+    end else begin
+      axi_read(REG_ACTIVE_MASK, data, read_response, read_completed);
+      if (!read_completed || read_response !== RESP_OKAY || data !== {24'b0, marker})
+        fail($sformatf("%s: the read after aresetn completed %b, answered %b, ACTIVE_MASK %h, expected %h", what,
+                       read_completed, read_response, data, marker));
+    end
+  endtask
+
+  task automatic run_reset_phases();
+    int index = CASE_WORKLOAD_8;
+    logic [127:0] beats[$];
+
+    // Pulse aresetn at each phase of an access in an update pass, which goes on
+    run_factor_pass(index);
+    note("update pass with aresetn at each phase of a read and of a write; the pass goes on");
+    program_pass(case_active[index], case_leave[index], case_first[index], case_groups[index]);
+    expected_coefficients(index, case_groups[index], beats);
+    expect_pass(beats);
+    start_pass(CTRL_START_UPDATE);
+    push_channels(index, case_groups[index]);
+    for (int phase = 0; phase < 4; phase++) begin
+      note($sformatf("aresetn at phase %0d of a read and of a write", phase));
+      for (int kinds = 0; kinds < 4; kinds++)
+        axi_reset_case(phase, kinds[1], kinds[0], 8'h60 + 8'(phase * 4 + kinds));
+    end
+    if (expect_received >= expect_beats.size())
+      fail("the update pass ended before the last AXI reset, so the resets did not meet a running pass");
+    wait_coefficients(case_groups[index] * 1000 + 4000, "update pass across the AXI resets");
+    wait_pass_end(2000, "update pass across the AXI resets");
+    check_pass_done(1'b1, case_groups[index], "update pass across the AXI resets");
+    check_error(case_error[index], "update pass across the AXI resets");
+
+    // Pulse each reset across two tck edges in test mode
+    enter_test_mode();
+    test_mode_reset_phases(RESET_AXI, 1'b1, 5, 8'h80);
+    test_mode_reset_phases(RESET_CORE, 1'b1, 5, 8'hA0);
+    leave_test_mode();
+  endtask
+
   // ---------------------------------------------------------------------------
   // Main sequence
 
@@ -2361,6 +2762,8 @@ module dawsonite_vpc_tb;
       "bist":     run_bist();
       "axi":      run_axi();
       "solve":    run_solve();
+      "axi_reset_test_mode": run_axi_reset_test_mode();
+      "reset_phases":        run_reset_phases();
       default:    fail($sformatf("unknown run %s", test_name));
     endcase
     wait_clk(50);
