Version 0x04 reset crossings, testbench

diff -ru a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -6,7 +6,7 @@
 ``pfb_model_pkg`` (``model/pfb_model.sv``). The model follows the signal flow
 of the Shama-PFB interface page step by step, untimed, from the stream of
 valid frames to the lane blocks, and tracks the status flags and counters.
-It describes version 0x03, so ID must read 0x03 and STATUS bit 17 is the
+It describes version 0x04, so ID must read 0x04 and STATUS bit 17 is the
 input gap flag.
 
 The bench records every core_clk cycle: the frame that the input register
diff -ru a/tb/shama_pfb_tests.svh b/tb/shama_pfb_tests.svh
--- a/tb/shama_pfb_tests.svh
+++ b/tb/shama_pfb_tests.svh
@@ -1392,10 +1392,10 @@
     gap_sequence = "input_gap";
     $display("input_gap: ID, and STATUS after reset");
     axi_read(ADDR_ID, data);
-    expected = {16'h5046, 8'h03, 8'(TAPS)};
+    expected = {16'h5046, 8'h04, 8'(TAPS)};
     $display("input_gap: ID %08h", data);
     if (data !== expected)
-      fail($sformatf("ID %08h, expected %08h (version 0x03)", data, expected));
+      fail($sformatf("ID %08h, expected %08h (version 0x04)", data, expected));
     axi_read(ADDR_STATUS, data, 1'b0);
     expect_gap("after reset, with in_valid low since", data, 1'b0);
 
