--- a/rtl/hist_cdc.v
+++ b/rtl/hist_cdc.v
@@ -87,6 +87,20 @@
     .sync_rst_n  (fabric_reset_seen_n)
   );
 
+  // Each reset indication falls at any time against the clock that reads it, so one flop takes it
+  // at an edge and the link, handshake and status logic read only that flop. Several flops reading
+  // the raw term could split at one edge.
+  reg core_reset_sampled_n;
+  reg fabric_reset_sampled_n;
+
+  always @(posedge hclk) begin
+    core_reset_sampled_n <= core_reset_seen_n;
+  end
+
+  always @(posedge clk) begin
+    fabric_reset_sampled_n <= fabric_reset_seen_n;
+  end
+
   // levels into the core domain
   wire message_request_seen;
   wire fabric_link_request_seen;
@@ -208,7 +222,7 @@
       core_link_down <= 1'b0;
     end else begin
       core_link_ack <= core_link_request_seen;
-      if (!core_reset_seen_n) begin
+      if (!core_reset_sampled_n) begin
         core_link_down <= 1'b1;
       end else if (!core_link_up_seen) begin
         core_link_down <= 1'b0;
@@ -243,7 +257,7 @@
       fabric_link_down <= 1'b0;
     end else begin
       fabric_link_ack <= fabric_link_request_seen;
-      if (!fabric_reset_seen_n) begin
+      if (!fabric_reset_sampled_n) begin
         fabric_link_down <= 1'b1;
       end else if (!fabric_link_up_seen) begin
         fabric_link_down <= 1'b0;
@@ -254,9 +268,9 @@
   // link state
   // A reset seen in the other domain holds that end down until the link-up level of the reset
   // domain has been seen low, which is fresh, and then until it rises again.
-  wire core_online = core_link_up && fabric_reset_seen_n && !fabric_link_down && fabric_link_up_seen;
+  wire core_online = core_link_up && fabric_reset_sampled_n && !fabric_link_down && fabric_link_up_seen;
 
-  assign core_resetting = !core_reset_seen_n || core_link_down || !core_link_up_seen;
+  assign core_resetting = !core_reset_sampled_n || core_link_down || !core_link_up_seen;
   assign link_online = fabric_link_up && !core_resetting;
 
   // message channel, fabric end
