--- a/tb/fedaia_dpd_tb.sv
+++ b/tb/fedaia_dpd_tb.sv
@@ -23,7 +23,7 @@
   localparam logic [11:0] REG_UPDATE_CYCLES = 12'h040;
   localparam logic [11:0] REG_COEF         = 12'h400;
 
-  localparam logic [31:0] ID_VALUE = 32'h4650_4431;
+  localparam logic [31:0] ID_VALUE = 32'h4650_4432;
 
   // STATUS BITS
   localparam int ST_OVERRUN       = 0;
--- a/tb/tb_tests.svh
+++ b/tb/tb_tests.svh
@@ -566,6 +566,34 @@
     expect_flags(0, 32'h1 << ST_LATE, "after the burst", status);
     case_result("four_message_burst", mark);
     wait_number((samples[3] + 300) & 16'hFFFF);
+
+    // two messages in consecutive cycles: both build in order, and the second sets OVERRUN
+    mark = failure_mark();
+    clear_status(EVENT_FLAGS);
+    expect_flags(0, 32'h1 << ST_OVERRUN, "before the pair", status);
+    samples[0] = sample_ahead(NOTICE_SAMPLES);
+    samples[1] = (samples[0] + 1300) & 16'hFFFF;
+    swap_first = add_swap(SWAP_EXACT, samples[0], build_table_set(2), "pair S2");
+    swap_last = add_swap(SWAP_EXACT, samples[1], build_table_set(3), "pair S3");
+    @(posedge clk);
+    rffe_valid <= 1'b1;
+    rffe_state <= 3'd2;
+    rffe_sample <= 16'(samples[0]);
+    @(posedge clk);
+    rffe_state <= 3'd3;
+    rffe_sample <= 16'(samples[1]);
+    @(posedge clk);
+    rffe_valid <= 1'b0;
+    note("RFFE messages in two consecutive cycles");
+    read_status(status);
+    if (!status[ST_OVERRUN] || int'(status[22:20]) != 3)
+      fail($sformatf("after two messages in consecutive cycles STATUS 0x%08h, expected OVERRUN and CURRENT_STATE 3",
+                     status));
+    wait_swap(swap_last, 8.0);
+    expect_state(3, "after the pair");
+    expect_flags(0, 32'h1 << ST_LATE, "after the pair", status);
+    case_result("consecutive_pair", mark);
+    wait_number((samples[1] + 300) & 16'hFFFF);
   endtask
 
   // NOTICE AND SPACING
