--- a/rtl/dpd_regs.sv
+++ b/rtl/dpd_regs.sv
@@ -67,7 +67,7 @@
 
   logic [7:0] revision;
 
-  dpd_revision #(.VALUE(8'h31)) u_revision (
+  dpd_revision #(.VALUE(8'h32)) u_revision (
     .revision (revision)
   );
 
--- a/rtl/dpd_scheduler.sv
+++ b/rtl/dpd_scheduler.sv
@@ -27,6 +27,7 @@
 
   // INPUT REGISTERS
   logic        message_valid;
+  logic        message_valid_last;      // strobe of the cycle before
   logic [2:0]  message_state;
   logic [15:0] message_sample;
   logic        refresh_valid;
@@ -48,6 +49,12 @@
     end
   end
 
+  // Strobes in consecutive cycles set OVERRUN. The previous strobe has no reset, because rst_n
+  // clears ev_overrun, its only load.
+  always_ff @(posedge clk) begin
+    message_valid_last <= message_valid;
+  end
+
   // STATE
   logic        building;
   logic        build_refresh;
@@ -183,7 +190,7 @@
 
       wait_valid[0] <= kept_first || push;
       wait_valid[1] <= kept_second || (push && kept_first);
-      ev_overrun <= push && kept_second;
+      ev_overrun <= (push && kept_second) || (message_valid && message_valid_last);
 
       // Builds
       if (build_start) begin
