diff --git a/rtl/axi_lite_slave.sv b/rtl/axi_lite_slave.sv
index 4038e77..eef564b 100644
--- a/rtl/axi_lite_slave.sv
+++ b/rtl/axi_lite_slave.sv
@@ -90,9 +90,12 @@ module axi_lite_slave (
 
   assign write_accept = s_axi_awready & s_axi_awvalid & s_axi_wvalid;
   assign read_accept  = s_axi_arready & s_axi_arvalid;
-  assign can_offer    = (state == IDLE) & ~ack_q & ~write_ready_q & ~read_ready_q;
   assign answer       = (state == REQUEST) & (ack_q | ~core_ready);
 
+  // Offer nothing while a request that an AXI reset dropped can still raise a
+  // strobe and an acknowledge, which the next access would take as its own
+  assign can_offer    = (state == IDLE) & ~request_q & ~ack_q & ~write_ready_q & ~read_ready_q;
+
   // Offer one access at a time, the write first
   always_ff @(posedge aclk or negedge axi_rst_n) begin
     if (!axi_rst_n) begin
@@ -141,12 +144,14 @@ module axi_lite_slave (
 
   // The flops that cross to clk have synchronous clears only, so a reset of
   // one domain never changes them in the middle of the other domain's cycle.
+  // In test mode an AXI reset can pass between two tck edges and leave the
+  // request set, so drop it at the first edge outside REQUEST.
   always_ff @(posedge aclk) begin
     if (!axi_rst_n) begin
       request_q <= 1'b0;
     end else if (write_accept | read_accept) begin
       request_q <= 1'b1;
-    end else if (answer) begin
+    end else if (state != REQUEST || answer) begin
       request_q <= 1'b0;
     end
   end
@@ -233,26 +238,30 @@ module axi_lite_slave (
     can_offer && s_axi_awvalid && s_axi_wvalid |=> !read_ready_q
   ) else $error("axi_lite_slave: read offered ahead of a waiting write");
 
+  // A test-mode AXI reset between two tck edges drops a held response and
+  // leaves the slave idle, and a clocked disable condition never sees it
   a_bresp_held: assert property (
     @(posedge aclk) disable iff (!axi_rst_n)
-    s_axi_bvalid && !s_axi_bready |=> s_axi_bvalid && $stable(s_axi_bresp)
+    s_axi_bvalid && !s_axi_bready |=> s_axi_bvalid && $stable(s_axi_bresp) || test_mode && state == IDLE
   ) else $error("axi_lite_slave: write response dropped before bready");
 
   a_rresp_held: assert property (
     @(posedge aclk) disable iff (!axi_rst_n)
-    s_axi_rvalid && !s_axi_rready |=> s_axi_rvalid && $stable(s_axi_rresp) && $stable(s_axi_rdata)
+    s_axi_rvalid && !s_axi_rready |=> s_axi_rvalid && $stable(s_axi_rresp) && $stable(s_axi_rdata) ||
+                                      test_mode && state == IDLE
   ) else $error("axi_lite_slave: read response dropped before rready");
 
   // The acknowledge falls one clk cycle after the request, before any response
-  // can complete, so an idle slave never waits for it
+  // can complete, so a slave idle after a response never waits for it. After
+  // a test-mode AXI reset between two tck edges it can stay high for two edges.
   a_ack_low_when_idle: assert property (
     @(posedge aclk) disable iff (!axi_rst_n)
-    state == IDLE |-> !ack_q
-  ) else $error("axi_lite_slave: acknowledge still high when idle");
+    state == IDLE && $past(state) == RESPOND |-> !ack_q
+  ) else $error("axi_lite_slave: acknowledge still high when idle after a response");
 
   a_request_held: assert property (
     @(posedge aclk) disable iff (!axi_rst_n)
-    request_q && !ack_q && core_ready |=> request_q
+    state == REQUEST && request_q && !ack_q && core_ready |=> request_q
   ) else $error("axi_lite_slave: request withdrawn before its acknowledge");
 
   a_strobe_single: assert property (
