--- a/rtl/axi_lite_slave.sv
+++ b/rtl/axi_lite_slave.sv
@@ -44,6 +44,9 @@
   // aclk side
   logic          core_ready_clear_n;
   logic          core_ready;
+  logic          core_alive_clear_n;
+  logic          core_alive_q;
+  logic          core_lost;
   access_state_t state;
   logic          write_ready_q;
   logic          read_ready_q;
@@ -86,6 +89,22 @@
     .rst_sync_n  (core_ready)
   );
 
+  // Mark a core reset in test mode until the next aclk edge.
+  // There an rst_n pulse can fall between two tck edges, with core_ready
+  // high at both, and only this flop shows it to the slave. In functional
+  // mode the flop stays set, so that no reset reaches clk through it.
+  assign core_alive_clear_n = core_ready | ~test_mode;
+
+  always_ff @(posedge aclk or negedge core_alive_clear_n) begin
+    if (!core_alive_clear_n) begin
+      core_alive_q <= 1'b0;
+    end else begin
+      core_alive_q <= 1'b1;
+    end
+  end
+
+  assign core_lost = ~core_ready | ~core_alive_q;
+
   // Close the address and data channels as soon as the core enters reset
   assign s_axi_awready = write_ready_q & core_ready;
   assign s_axi_wready  = write_ready_q & core_ready;
@@ -93,7 +112,7 @@
 
   assign write_accept = s_axi_awready & s_axi_awvalid & s_axi_wvalid;
   assign read_accept  = s_axi_arready & s_axi_arvalid;
-  assign answer       = (state == REQUEST) & (ack_q | ~core_ready);
+  assign answer       = (state == REQUEST) & (ack_q | core_lost);
 
   // Offer nothing while a request that an AXI reset dropped can still raise a
   // strobe and an acknowledge, which the next access would take as its own
@@ -130,8 +149,8 @@
             state    <= RESPOND;
             bvalid_q <= access_write_q;
             rvalid_q <= ~access_write_q;
-            slverr_q <= ~core_ready | response_error_q;
-            rdata_q  <= core_ready ? response_data_q : 32'd0;
+            slverr_q <= core_lost | response_error_q;
+            rdata_q  <= core_lost ? 32'd0 : response_data_q;
           end
         end
         default: begin
@@ -190,7 +209,8 @@
   );
 
   assign axi_alive    = test_mode ? axi_rst_n : axi_alive_sync;
-  assign request_seen = request_q & axi_alive;
+  // Issue no strobe for an access that a core reset has cut off
+  assign request_seen = request_q & axi_alive & core_alive_q;
 
   // Issue the one-cycle strobe toward the register file
   always_ff @(posedge clk or negedge core_rst_n) begin
@@ -271,10 +291,11 @@
     state == IDLE && !axi_reset_seen && !$past(axi_reset_seen) && !$past(axi_reset_seen, 2) |-> !ack_q
   ) else $error("axi_lite_slave: acknowledge still high when idle");
 
-  // The same reset leaves the request set until the edge after it
+  // The same reset leaves the request set until the edge after it, and a
+  // core reset between two tck edges answers the access at that edge
   a_request_held: assert property (
     @(posedge aclk) disable iff (!axi_rst_n)
-    request_q && !ack_q && core_ready && !axi_reset_seen |=> request_q
+    request_q && !ack_q && !core_lost && !axi_reset_seen |=> request_q
   ) else $error("axi_lite_slave: request withdrawn before its acknowledge");
 
   a_strobe_single: assert property (
