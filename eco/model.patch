Version 0x02 function change, reference model

diff --git a/model/pfb_model.sv b/model/pfb_model.sv
index 744d154..0d46186 100644
--- a/model/pfb_model.sv
+++ b/model/pfb_model.sv
@@ -199,15 +199,19 @@ package pfb_model_pkg;
     endfunction
 
     function int count_upto(int high);
+      return count_in(0, high);
+    endfunction
+
+    function int count_in(int low, int high);
       int count;
       count = 0;
       for (int run = 0; run < first_edge.size(); run++) begin
         if (first_edge[run] > high)
           break;
-        if (last_edge[run] <= high)
-          count += last_edge[run] - first_edge[run] + 1;
-        else
-          count += high - first_edge[run] + 1;
+        if (last_edge[run] < low)
+          continue;
+        count += (last_edge[run] < high ? last_edge[run] : high) -
+                 (first_edge[run] > low ? first_edge[run] : low) + 1;
       end
       return count;
     endfunction
@@ -421,11 +425,13 @@ package pfb_model_pkg;
     endfunction
 
     // Register values as of the edge at_edge, with events seen delay edges
-    // late. Clears act on their own edge.
+    // late. Clears act on their own edge. REALIGN_COUNT counts from the last
+    // clear of the realignment flag and stops at 0xFFFF.
     function void status_at(int at_edge, int delay, output bit [31:0] status,
                             output bit [15:0] realign_count, output bit [31:0] block_count);
       int seen;
       int cleared;
+      int realigns;
       seen = at_edge - delay;
       status = 32'h0;
       for (int bit_index = 0; bit_index < FLAG_COUNT; bit_index++) begin
@@ -433,7 +439,9 @@ package pfb_model_pkg;
         status[bit_index] = flag_events[bit_index].any_in(cleared - delay, seen);
       end
       status[STATUS_LOCKED] = locked_level.at(seen);
-      realign_count = 16'(realign_events.count_upto(seen));
+      cleared = clear_events[STATUS_REALIGN].last_upto(at_edge, reset_edge);
+      realigns = realign_events.count_in(cleared - delay, seen);
+      realign_count = realigns < 'hFFFF ? 16'(realigns) : 16'hFFFF;
       block_count = 32'(block_events.count_upto(seen));
     endfunction
 
