Version 0x03 input gap flag, RTL

diff -ru a/rtl/pfb_block_control.v b/rtl/pfb_block_control.v
--- a/rtl/pfb_block_control.v
+++ b/rtl/pfb_block_control.v
@@ -21,7 +21,8 @@
     output reg [7:0] lane_sob,
     output reg       realign,
     output reg       block_start,
-    output           locked
+    output           locked,
+    output           gap
 );
 
     // Delay unlock by the seven pipeline edges, so that it meets the first E7
@@ -55,6 +56,10 @@
     assign slot_load[0] = valid_e7 & (mark_e7 | (running & next_slot[0]));
     assign slot_load[3:1] = next_slot[3:1] & {3{valid_e7 & running & ~mark_e7}};
 
+    // An empty slot counts as a gap only where a marker would be judged
+    // against a running sequence.
+    assign gap = ~valid_e7 & running;
+
     assign word_end = slot_load[3];
     assign hop_end = word_index == 6'd47;
     assign block_ready = word_end & past_first_hop & (word_index == 6'd15);
diff -ru a/rtl/pfb_core_control.v b/rtl/pfb_core_control.v
--- a/rtl/pfb_core_control.v
+++ b/rtl/pfb_core_control.v
@@ -8,6 +8,7 @@
     input             apply_request,
     input             clear_request,
     input      [16:0] clear_mask,
+    input             gap_clear,
     input             staged_ingest_enable,
     input      [2:0]  staged_phase,
     input      [7:0]  staged_lane_enable,
@@ -16,12 +17,14 @@
     input             realign,
     input             block_start,
     input             locked,
+    input             gap,
     output reg [2:0]  phase,
     output reg        ingest_enable,
     output reg [7:0]  lane_enable,
     output reg        coef_load,
     output reg        unlock,
     output reg [16:0] status,
+    output reg        input_gap,
     output reg [15:0] realign_count,
     output reg [31:0] block_count,
     output            locked_status
@@ -109,6 +112,16 @@
         else
             status <= (status & ~status_clear) | status_events;
 
+    // The gap flag has no clock gate and holds itself, so that it is one
+    // plain flop on the free-running clock. The cfg side holds the clear bit
+    // from the write's data take until its response is taken, which is well
+    // after the core's take of the request.
+    always @(posedge clock)
+        if (!reset_n)
+            input_gap <= 1'b0;
+        else
+            input_gap <= gap | (input_gap & ~(clear_take & gap_clear));
+
     // event counters
     clock_gate u_realign_gate (
         .clock       (clock),
diff -ru a/rtl/pfb_regs.v b/rtl/pfb_regs.v
--- a/rtl/pfb_regs.v
+++ b/rtl/pfb_regs.v
@@ -31,11 +31,13 @@
     output reg         apply_request,
     output reg         clear_request,
     output reg [16:0]  clear_mask,
+    output             gap_clear,
     output reg         staged_ingest_enable,
     output reg [2:0]   staged_phase,
     output reg [7:0]   staged_lane_enable,
     output     [359:0] coefficients,
     input      [16:0]  status,
+    input              input_gap,
     input              locked,
     input      [15:0]  realign_count,
     input      [31:0]  block_count,
@@ -214,6 +216,9 @@
         else
             clear_mask <= write_data[16:0] & strobe_mask;
 
+    // The gap flag's clear bit is read from the held write data
+    assign gap_clear = write_data[17] & write_strobe[2];
+
     // Requests last exactly one cfg cycle, from the edge at which the write
     // is performed.
     always @(posedge clock)
@@ -286,11 +291,11 @@
     always @* begin
         case (read_word)
             ID_WORD:
-                read_value = {16'h5046, 8'h02, TAPS_FIELD};
+                read_value = {16'h5046, 8'h03, TAPS_FIELD};
             CONTROL_WORD:
                 read_value = {8'd0, staged_lane_enable, 5'd0, staged_phase, 7'd0, staged_ingest_enable};
             STATUS_WORD:
-                read_value = {locked, 14'd0, status};
+                read_value = {locked, 13'd0, input_gap, status};
             REALIGN_WORD:
                 read_value = {16'd0, realign_count};
             BLOCK_WORD:
diff -ru a/rtl/shama_pfb.v b/rtl/shama_pfb.v
--- a/rtl/shama_pfb.v
+++ b/rtl/shama_pfb.v
@@ -82,11 +82,13 @@
     wire         realign;
     wire         block_start;
     wire         locked;
+    wire         gap;
 
     // settings and status
     wire         apply_request;
     wire         clear_request;
     wire [16:0]  clear_mask;
+    wire         gap_clear;
     wire         staged_ingest_enable;
     wire [2:0]   staged_phase;
     wire [7:0]   staged_lane_enable;
@@ -100,6 +102,7 @@
     wire         coef_load;
     wire         unlock;
     wire [16:0]  status;
+    wire         input_gap;
     wire [15:0]  realign_count;
     wire [31:0]  block_count;
     wire         locked_status;
@@ -205,7 +208,8 @@
         .lane_sob     (lane_sob),
         .realign      (realign),
         .block_start  (block_start),
-        .locked       (locked)
+        .locked       (locked),
+        .gap          (gap)
     );
 
     generate
@@ -249,6 +253,7 @@
         .apply_request         (apply_request),
         .clear_request         (clear_request),
         .clear_mask            (clear_mask),
+        .gap_clear             (gap_clear),
         .staged_ingest_enable  (staged_ingest_enable),
         .staged_phase          (staged_phase),
         .staged_lane_enable    (staged_lane_enable),
@@ -257,12 +262,14 @@
         .realign               (realign),
         .block_start           (block_start),
         .locked                (locked),
+        .gap                   (gap),
         .phase                 (phase),
         .ingest_enable         (ingest_enable),
         .lane_enable           (lane_enable),
         .coef_load             (coef_load),
         .unlock                (unlock),
         .status                (status),
+        .input_gap             (input_gap),
         .realign_count         (realign_count),
         .block_count           (block_count),
         .locked_status         (locked_status)
@@ -295,11 +302,13 @@
         .apply_request        (apply_request),
         .clear_request        (clear_request),
         .clear_mask           (clear_mask),
+        .gap_clear            (gap_clear),
         .staged_ingest_enable (staged_ingest_enable),
         .staged_phase         (staged_phase),
         .staged_lane_enable   (staged_lane_enable),
         .coefficients         (coefficients),
         .status               (status),
+        .input_gap            (input_gap),
         .locked               (locked_status),
         .realign_count        (realign_count),
         .block_count          (block_count),
Only in b: rtl.patch
