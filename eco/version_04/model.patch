Version 0x04 reset crossings, model

diff -ru a/model/pfb_model.sv b/model/pfb_model.sv
--- a/model/pfb_model.sv
+++ b/model/pfb_model.sv
@@ -14,7 +14,7 @@
   localparam int READY_TO_START = 16;
 
   // ID version
-  localparam bit [7:0] ID_VERSION = 8'h03;
+  localparam bit [7:0] ID_VERSION = 8'h04;
 
   // Edges from the capture of an empty slot to the edge that sets the input
   // gap flag
