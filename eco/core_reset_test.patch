diff --git a/tb/dawsonite_vpc_tb.sv b/tb/dawsonite_vpc_tb.sv
index 626f035..79a7321 100644
--- a/tb/dawsonite_vpc_tb.sv
+++ b/tb/dawsonite_vpc_tb.sv
@@ -2355,6 +2355,7 @@ module dawsonite_vpc_tb;
 
   int test_accept_edges_most = 0;
   int dropped_writes_done = 0;
+  int answered_before_pulse = 0;
 
   task automatic enter_test_mode();
     logic [31:0] shifted;
@@ -2412,6 +2413,27 @@ module dawsonite_vpc_tb;
     return "between two tck edges";
   endfunction
 
+  function automatic string response_name(input logic [1:0] response);
+    case (response)
+      RESP_OKAY:   return "OKAY";
+      RESP_SLVERR: return "SLVERR";
+      default:     return $sformatf("%b", response);
+    endcase
+  endfunction
+
+  // Handshake signals of one access kind
+  function automatic bit test_ready(input bit write);
+    if (write)
+      return s_axi_awready === 1'b1 && s_axi_wready === 1'b1;
+    return s_axi_arready === 1'b1;
+  endfunction
+
+  function automatic bit test_valid(input bit write);
+    if (write)
+      return s_axi_bvalid === 1'b1;
+    return s_axi_rvalid === 1'b1;
+  endfunction
+
   // Offer an access at once
   task automatic test_offer(input bit write, input logic [11:0] address, input logic [31:0] data);
     if (write) begin
@@ -2615,6 +2637,241 @@ module dawsonite_vpc_tb;
     end
   endtask
 
+  // Pulse rst_n for 5 ns, offering an access 1 ns into it if asked, and sample every ready output in the pulse
+  task automatic core_pulse(input string what, input bit offer, input bit write, input logic [11:0] address,
+                            input logic [31:0] data);
+    bit ready_high = 1'b0;
+    rst_n = 1'b0;
+    for (int step = 0; step < 10; step++) begin
+      #(0.5);
+      if (offer && step == 1)
+        test_offer(write, address, data);
+      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)
+        ready_high = 1'b1;
+    end
+    rst_n = 1'b1;
+    if (ready_high)
+      fail($sformatf("%s: a ready output was not low while rst_n was asserted", what));
+  endtask
+
+  // Pulse rst_n between two tck edges while the slave offers its ready to an access, which it may take only
+  // after the pulse, as the first access out of reset
+  task automatic core_pulse_offer_case(input bit write, input logic [7:0] marker);
+    string what;
+    logic [11:0] address = write ? REG_GROUP_FIRST : REG_ACTIVE_MASK;
+    logic [31:0] data;
+    logic [1:0] response;
+    bit offered;
+    bit accepted;
+    bit answered;
+    int edges;
+
+    what = $sformatf("%s %s while the slave offers its ready to a %s", reset_name(RESET_CORE), pulse_name(1'b0),
+                     access_name(write));
+    test_access(1'b1, REG_ACTIVE_MASK, {24'b0, marker}, {what, ", marker"}, data);
+
+    // Offer the access and find the edge after which the slave's ready is high
+    @(posedge tck);
+    #(10.0);
+    test_offer(write, address, {24'b0, marker ^ 8'h0F});
+    offered = test_ready(write);
+    for (int edge_count = 0; edge_count < TEST_WAIT_LIMIT && !offered; edge_count++) begin
+      @(posedge tck);
+      #(10.0);
+      offered = test_ready(write);
+    end
+    if (!offered) begin
+      fail($sformatf("%s: the slave did not raise its ready in %0d tck cycles", what, TEST_WAIT_LIMIT));
+      s_axi_awvalid = 1'b0;
+      s_axi_wvalid = 1'b0;
+      s_axi_arvalid = 1'b0;
+      return;
+    end
+
+    // Pulse the reset before the edge that would take the access, which must wait for the next one
+    #(2.0);
+    core_pulse(what, 1'b0, write, address, '0);
+    test_wait_accept(write, accepted, edges);
+    if (!accepted) begin
+      fail($sformatf("%s: the %s was not accepted in %0d tck cycles after the pulse", what, access_name(write),
+                     TEST_WAIT_LIMIT));
+      return;
+    end
+    test_wait_response(write, answered, response, data);
+    if (!answered || response !== RESP_OKAY)
+      fail($sformatf("%s: the %s completed %b, answered %s", what, access_name(write), answered,
+                     response_name(response)));
+    else if (!write && data !== 32'hFF)
+      fail($sformatf("%s: the read of ACTIVE_MASK gave %h, expected its reset value 000000ff", what, data));
+
+    // Read the written register back
+    if (write) begin
+      test_access(1'b0, REG_GROUP_FIRST, '0, {what, ", read back"}, data);
+      if (data !== {24'b0, marker ^ 8'h0F})
+        fail($sformatf("%s: GROUP_FIRST reads %h after the write of %h", what, data, marker ^ 8'h0F));
+    end
+  endtask
+
+  // Pulse rst_n between two tck edges at a phase of a waiting access, with the next access offered in the pulse.
+  // An access that was answered before the pulse keeps its response. Any other is answered SLVERR, and a write
+  // of it must not take effect after the reset.
+  task automatic core_pulse_case(input int phase, input bit old_write, input bit new_write,
+                                 input logic [7:0] marker);
+    string what;
+    logic [11:0] new_address = new_write ? REG_GROUP_FIRST : REG_ACTIVE_MASK;
+    logic [31:0] data;
+    logic [31:0] new_data = 'x;
+    logic [1:0] held_response;
+    logic [1:0] old_response = 2'bxx;
+    logic [1:0] new_response = 2'bxx;
+    bit accepted;
+    bit held;
+    bit old_valid;
+    bit new_valid;
+    bit new_ready;
+    bit old_answered = 1'b0;
+    bit new_accepted = 1'b0;
+    bit new_answered = 1'b0;
+    int edges;
+    int new_edges = 0;
+
+    what = $sformatf("%s %s, %s in flight, phase %0d, then a %s", reset_name(RESET_CORE), pulse_name(1'b0),
+                     access_name(old_write), phase, access_name(new_write));
+
+    // Set the register that the next read returns
+    test_access(1'b1, REG_ACTIVE_MASK, {24'b0, marker}, {what, ", marker"}, data);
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
+
+    // Note whether the access is answered already, then pulse the reset with the next access offered in it
+    held = test_valid(old_write);
+    held_response = old_write ? s_axi_bresp : s_axi_rresp;
+    if (held)
+      answered_before_pulse++;
+    #(2.0);
+    s_axi_bready = 1'b1;
+    s_axi_rready = 1'b1;
+    core_pulse(what, 1'b1, new_write, new_address, {24'b0, marker ^ 8'h0F});
+
+    // Take the waiting access's response, accept the next access and take its response, edge by edge
+    for (edges = 1; edges <= TEST_WAIT_LIMIT && !new_answered; edges++) begin
+      @(negedge tck);
+      #(10.0);
+      old_valid = !old_answered && test_valid(old_write);
+      new_valid = new_accepted && !(old_valid && old_write == new_write) && test_valid(new_write);
+      new_ready = !new_accepted && test_ready(new_write);
+      if (old_valid) begin
+        old_answered = 1'b1;
+        old_response = old_write ? s_axi_bresp : s_axi_rresp;
+      end
+      if (new_valid) begin
+        new_answered = 1'b1;
+        new_response = new_write ? s_axi_bresp : s_axi_rresp;
+        new_data = s_axi_rdata;
+      end
+      if (new_ready) begin
+        new_accepted = 1'b1;
+        new_edges = edges;
+        if (new_write)
+          write_response_due = 1'b1;
+        else
+          read_response_due = 1'b1;
+      end
+      @(posedge tck);
+      #(10.0);
+      if (old_valid && !(new_ready && old_write == new_write)) begin
+        if (old_write)
+          write_response_due = 1'b0;
+        else
+          read_response_due = 1'b0;
+      end
+      if (new_valid) begin
+        if (new_write)
+          write_response_due = 1'b0;
+        else
+          read_response_due = 1'b0;
+      end
+      if (new_ready) begin
+        s_axi_awvalid = 1'b0;
+        s_axi_wvalid = 1'b0;
+        s_axi_arvalid = 1'b0;
+      end
+    end
+    write_response_due = 1'b0;
+    read_response_due = 1'b0;
+    s_axi_awvalid = 1'b0;
+    s_axi_wvalid = 1'b0;
+    s_axi_arvalid = 1'b0;
+
+    // Check the response of the access in flight
+    if (!old_answered)
+      fail($sformatf("%s: the %s in flight got no response after the core reset", what, access_name(old_write)));
+    else if (held && old_response !== held_response)
+      fail($sformatf("%s: the %s in flight was answered %s before the core reset and %s after it", what,
+                     access_name(old_write), response_name(held_response), response_name(old_response)));
+    else if (!held && old_response !== RESP_SLVERR)
+      fail($sformatf("%s: the %s in flight was answered %s, expected SLVERR", what, access_name(old_write),
+                     response_name(old_response)));
+
+    // Check the next access
+    if (!new_accepted) begin
+      fail($sformatf("%s: the %s offered in the core reset was not accepted in %0d tck cycles, so the slave hangs",
+                     what, access_name(new_write), TEST_WAIT_LIMIT));
+
+      // Recover with an AXI reset across two rising edges of tck
+      aresetn = 1'b0;
+      repeat (2) @(posedge tck);
+      #(12.0);
+      aresetn = 1'b1;
+      return;
+    end
+    if (new_edges > test_accept_edges_most)
+      test_accept_edges_most = new_edges;
+    if (!new_answered)
+      fail($sformatf("%s: no response to the %s offered in the core reset", what, access_name(new_write)));
+    else if (new_response !== RESP_OKAY)
+      fail($sformatf("%s: the %s offered in the core reset was answered %s", what, access_name(new_write),
+                     response_name(new_response)));
+    else if (!new_write && new_data !== 32'hFF)
+      fail($sformatf("%s: the read of ACTIVE_MASK after the core reset gave %h, expected its reset value 000000ff",
+                     what, new_data));
+
+    // Check that a dropped write left LEAVE_MASK at its reset value
+    if (old_write) begin
+      test_access(1'b0, REG_LEAVE_MASK, '0, {what, ", dropped write"}, data);
+      if (data !== 32'h0)
+        fail($sformatf("%s: LEAVE_MASK reads %h after the core reset, so the dropped write survived it", what,
+                       data));
+    end
+
+    // Read the written register back, and a register that only the reset has set since
+    if (new_write) begin
+      test_access(1'b0, REG_GROUP_FIRST, '0, {what, ", read back"}, data);
+      if (data !== {24'b0, marker ^ 8'h0F})
+        fail($sformatf("%s: GROUP_FIRST reads %h after the write of %h", what, data, marker ^ 8'h0F));
+      test_access(1'b0, REG_ACTIVE_MASK, '0, {what, ", reset value"}, data);
+      if (data !== 32'hFF)
+        fail($sformatf("%s: ACTIVE_MASK reads %h after the core reset, expected its reset value 000000ff", what,
+                       data));
+    end
+  endtask
+
   // Run every phase of an access with each pair of access kinds
   task automatic test_mode_reset_phases(input int reset, input bit span, input int phases,
                                         input logic [7:0] marker_base);
@@ -2622,13 +2879,21 @@ module dawsonite_vpc_tb;
       note($sformatf("%s %s at phase %0d of a read and of a write", reset_name(reset), pulse_name(span), phase));
       test_accept_edges_most = 0;
       dropped_writes_done = 0;
-      for (int kinds = 0; kinds < 4; kinds++)
-        test_mode_reset_case(reset, span, phase, kinds[1], kinds[0], marker_base + 8'(phase * 4 + kinds));
+      answered_before_pulse = 0;
+      for (int kinds = 0; kinds < 4; kinds++) begin
+        if (reset == RESET_CORE && !span)
+          core_pulse_case(phase, kinds[1], kinds[0], marker_base + 8'(phase * 4 + kinds));
+        else
+          test_mode_reset_case(reset, span, phase, kinds[1], kinds[0], marker_base + 8'(phase * 4 + kinds));
+      end
       if (test_accept_edges_most == 0)
         note($sformatf("phase %0d: no next access was accepted", phase));
       else if (reset == RESET_AXI)
         note($sformatf("phase %0d: next access accepted by tck edge %0d after the reset, %0d of 2 dropped %s",
                        phase, test_accept_edges_most, dropped_writes_done, "writes took effect"));
+      else if (!span)
+        note($sformatf("phase %0d: next access accepted by tck edge %0d after the reset, %0d of 4 %s", phase,
+                       test_accept_edges_most, answered_before_pulse, "accesses in flight answered before it"));
       else
         note($sformatf("phase %0d: next access accepted by tck edge %0d after the reset", phase,
                        test_accept_edges_most));
@@ -2742,6 +3007,12 @@ module dawsonite_vpc_tb;
     enter_test_mode();
     test_mode_reset_phases(RESET_AXI, 1'b1, 5, 8'h80);
     test_mode_reset_phases(RESET_CORE, 1'b1, 5, 8'hA0);
+
+    // Pulse rst_n between two tck edges, first while the slave offers its ready, then at each phase of an access
+    note("rst_n between two tck edges while the slave offers its ready to a read and to a write");
+    core_pulse_offer_case(1'b0, 8'hB8);
+    core_pulse_offer_case(1'b1, 8'hB9);
+    test_mode_reset_phases(RESET_CORE, 1'b0, 5, 8'hC0);
     leave_test_mode();
   endtask
 
