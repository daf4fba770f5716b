--- a/rtl/henan_hist.v
+++ b/rtl/henan_hist.v
@@ -434,6 +434,7 @@
   wire                     channel_busy;
   wire                     link_online;
   wire                     core_resetting;
+  wire                     core_reset_asserted;
   wire                     core_ready_seen;
   wire                     core_busy_seen;
   wire                     command_busy_seen;
@@ -457,6 +458,7 @@
     .channel_busy      (channel_busy),
     .link_online       (link_online),
     .core_resetting    (core_resetting),
+    .core_reset_asserted (core_reset_asserted),
     .core_ready_seen   (core_ready_seen),
     .core_busy_seen    (core_busy_seen),
     .command_busy_seen (command_busy_seen),
@@ -500,6 +502,7 @@
     .channel_busy    (channel_busy),
     .link_online     (link_online),
     .core_resetting  (core_resetting),
+    .core_reset_asserted (core_reset_asserted),
     .core_ready      (core_ready_seen),
     .core_busy       (core_busy_seen),
     .command_busy    (command_busy_seen),
--- a/rtl/hist_cdc.v
+++ b/rtl/hist_cdc.v
@@ -15,6 +15,7 @@
   output            channel_busy,
   output            link_online,
   output            core_resetting,
+  output            core_reset_asserted,
   output            core_ready_seen,
   output            core_busy_seen,
   output            command_busy_seen,
@@ -274,6 +275,7 @@
   wire core_online = core_link_up && fabric_reset_sampled_n && !fabric_link_down && fabric_link_up_seen;
 
   assign core_resetting = !core_reset_sampled_n || core_link_down || !core_link_up_seen;
+  assign core_reset_asserted = !core_reset_seen_n;
   assign link_online = fabric_link_up && !core_resetting;
 
   // message channel, fabric end
--- a/rtl/hist_regs.v
+++ b/rtl/hist_regs.v
@@ -22,6 +22,7 @@
   input             channel_busy,
   input             link_online,
   input             core_resetting,
+  input             core_reset_asserted,
   input             core_ready,
   input             core_busy,
   input             command_busy,
@@ -204,14 +205,16 @@
   end
 
   // CORE_RESET: set in every cycle in which the core reads as in reset, so that a core reset between
-  // two reads of STATUS is still seen; a fabric reset alone leaves the core's state as it is
+  // two reads of STATUS is still seen; a fabric reset alone leaves the core's state as it is. The
+  // core reset's assertion sets it straight from the reset synchronizer, at the edge before the
+  // status logic sees it, because the one flop it sets cannot disagree with another.
   wire clear_core_reset = status_write && written[7];
 
   always @(posedge hclk) begin
     if (!hresetn) begin
       core_reset <= 1'b0;
     end else begin
-      core_reset <= (core_reset && !clear_core_reset) || core_in_reset;
+      core_reset <= (core_reset && !clear_core_reset) || core_in_reset || core_reset_asserted;
     end
   end
 
