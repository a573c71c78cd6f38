Version 0x02 function change, RTL

diff -u a/rtl/pfb_core_control.v b/rtl/pfb_core_control.v
--- a/rtl/pfb_core_control.v
+++ b/rtl/pfb_core_control.v
@@ -38,6 +38,8 @@
     wire [16:0] status_clear;
     wire        settings_clock;
     wire        realign_clock;
+    wire        realign_low_full;
+    wire        realign_high_full;
     wire        block_clock;
 
     // Take requests only once the cfg domain has run a full cfg cycle out of
@@ -110,16 +112,28 @@
     // event counters
     clock_gate u_realign_gate (
         .clock       (clock),
-        .enable      (realign | ~reset_n),
+        .enable      (realign | status_clear[16] | ~reset_n),
         .test_enable (scan_en),
         .gated_clock (realign_clock)
     );
 
+    // The count stops at its top value. A clear of the realignment flag
+    // clears it on the same edge, leaving 1 for a realignment on that edge.
+    // The upper byte steps on the lower byte's full flag, so that the
+    // carry and the top-value test stay a byte long.
+    assign realign_low_full = &realign_count[7:0];
+    assign realign_high_full = &realign_count[15:8];
+
     always @(posedge realign_clock)
         if (!reset_n)
             realign_count <= 16'd0;
-        else
-            realign_count <= realign_count + 16'd1;
+        else if (status_clear[16])
+            realign_count <= {15'd0, realign};
+        else if (!(realign_low_full & realign_high_full)) begin
+            realign_count[7:0] <= realign_count[7:0] + 8'd1;
+            if (realign_low_full)
+                realign_count[15:8] <= realign_count[15:8] + 8'd1;
+        end
 
     clock_gate u_block_gate (
         .clock       (clock),
diff -u a/rtl/pfb_regs.v b/rtl/pfb_regs.v
--- a/rtl/pfb_regs.v
+++ b/rtl/pfb_regs.v
@@ -286,7 +286,7 @@
     always @* begin
         case (read_word)
             ID_WORD:
-                read_value = {16'h5046, 8'h01, TAPS_FIELD};
+                read_value = {16'h5046, 8'h02, TAPS_FIELD};
             CONTROL_WORD:
                 read_value = {8'd0, staged_lane_enable, 5'd0, staged_phase, 7'd0, staged_ingest_enable};
             STATUS_WORD:
