Version 0x03 input gap flag, reference model

diff --git a/model/pfb_model.sv b/model/pfb_model.sv
index 0d46186..8a0967b 100644
--- a/model/pfb_model.sv
+++ b/model/pfb_model.sv
@@ -13,10 +13,18 @@ package pfb_model_pkg;
   // that launches its out_sob, with frames back to back (271 - 255).
   localparam int READY_TO_START = 16;
 
+  // ID version
+  localparam bit [7:0] ID_VERSION = 8'h03;
+
+  // Edges from the capture of an empty slot to the edge that sets the input
+  // gap flag
+  localparam int GAP_FLAG_EDGES = 8;
+
   // STATUS bit positions
   localparam int STATUS_REALIGN = 16;
+  localparam int STATUS_GAP = 17;
   localparam int STATUS_LOCKED = 31;
-  localparam int FLAG_COUNT = 17;
+  localparam int FLAG_COUNT = 18;
 
   typedef struct {
     int re;
@@ -288,14 +296,15 @@ package pfb_model_pkg;
     bit [31:0] apply_control;
     bit clear_pending;
     int clear_take_edge;
-    bit [16:0] clear_pending_bits;
+    bit [17:0] clear_pending_bits;
 
     int stream_frames;
     int realign_total;
+    int gap_total;
     int ready_total;
     int requests_taken;
     int requests_dropped;
-    bit [16:0] flags_seen;
+    bit [17:0] flags_seen;
 
     pfb_block ready[$];
 
@@ -309,6 +318,7 @@ package pfb_model_pkg;
       locked_level = new();
       stream_frames = 0;
       realign_total = 0;
+      gap_total = 0;
       ready_total = 0;
       requests_taken = 0;
       requests_dropped = 0;
@@ -370,7 +380,7 @@ package pfb_model_pkg;
     endfunction
 
     // Write of STATUS with bits set, performed at edge_index
-    function void request_clear(int edge_index, bit [16:0] bits);
+    function void request_clear(int edge_index, bit [17:0] bits);
       clear_pending = 1'b1;
       clear_take_edge = edge_index + 1;
       clear_pending_bits = bits;
@@ -409,12 +419,16 @@ package pfb_model_pkg;
       return lanes_change;
     endfunction
 
+    function bit [31:0] id_register();
+      return {16'h5046, ID_VERSION, 8'(TAPS)};
+    endfunction
+
     function bit [31:0] active_register();
       return {8'h00, lanes, 5'b00000, phase[2:0], 7'b0000000, ingest};
     endfunction
 
     // STATUS write-one-to-clear taking effect at edge_index
-    function void clear_status(int edge_index, bit [16:0] bits);
+    function void clear_status(int edge_index, bit [17:0] bits);
       for (int bit_index = 0; bit_index < FLAG_COUNT; bit_index++)
         if (bits[bit_index])
           clear_events[bit_index].add(edge_index);
@@ -425,18 +439,21 @@ package pfb_model_pkg;
     endfunction
 
     // Register values as of the edge at_edge, with events seen delay edges
-    // late. Clears act on their own edge. REALIGN_COUNT counts from the last
-    // clear of the realignment flag and stops at 0xFFFF.
+    // late. The input gap flag keeps its own latency. Clears act on their own
+    // edge. REALIGN_COUNT counts from the last clear of the realignment flag
+    // and stops at 0xFFFF.
     function void status_at(int at_edge, int delay, output bit [31:0] status,
                             output bit [15:0] realign_count, output bit [31:0] block_count);
       int seen;
       int cleared;
       int realigns;
+      int latency;
       seen = at_edge - delay;
       status = 32'h0;
       for (int bit_index = 0; bit_index < FLAG_COUNT; bit_index++) begin
+        latency = bit_index == STATUS_GAP ? GAP_FLAG_EDGES : delay;
         cleared = clear_events[bit_index].last_upto(at_edge, reset_edge);
-        status[bit_index] = flag_events[bit_index].any_in(cleared - delay, seen);
+        status[bit_index] = flag_events[bit_index].any_in(cleared - latency, at_edge - latency);
       end
       status[STATUS_LOCKED] = locked_level.at(seen);
       cleared = clear_events[STATUS_REALIGN].last_upto(at_edge, reset_edge);
@@ -458,6 +475,13 @@ package pfb_model_pkg;
       int acc_im;
       int n;
 
+      // Judge an empty slot against the sequence that the frames before it left
+      if (!valid && locked) begin
+        flag_events[STATUS_GAP].add(edge_index);
+        flags_seen[STATUS_GAP] = 1'b1;
+        gap_total++;
+      end
+
       if (!(valid && ingest))
         return;
       stream_frames++;
