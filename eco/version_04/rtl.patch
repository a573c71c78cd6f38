Version 0x04 reset crossings, RTL and constraints

diff -ru a/constraints/func.sdc b/constraints/func.sdc
--- a/constraints/func.sdc
+++ b/constraints/func.sdc
@@ -21,9 +21,8 @@
 }
 
 # Find the divider gates
-# The port gate is the clock gate behind cfg_clk_out. Its enable comes from the toggle flop, which
-# enables exactly one other gate, the one that makes cfg_clk. The enable's other start points (the
-# test mode port and the divider's reset synchronizer) reach every gate, so only the flop is kept.
+# The port gate is the clock gate behind cfg_clk_out. Its enable comes from the toggle flop alone,
+# which enables exactly one other gate, the one that makes cfg_clk.
 set port_gate {}
 foreach cell [get_fanin -to [get_ports cfg_clk_out] -flat -only_cells] {
     if {[string match ICG* [get_property $cell ref_name]]} {
@@ -123,8 +122,9 @@
 
 # Bound the reset assertion
 # Both resets are asserted asynchronously through the synchronizers' set and reset pins, and the
-# assertion then reaches every reset input and the AXI ready and valid outputs, so these paths keep
-# a bound of one core period.
+# assertion then reaches the reset inputs of its own registers and, for cfg_rst_n, the AXI ready and
+# valid outputs. core_rst_n also reaches the first stage of the synchronizer that holds the AXI
+# readies, which samples it. These paths keep a bound of one core period.
 set_max_delay -ignore_clock_latency $core_period -from [get_ports {core_rst_n cfg_rst_n}]
 
 # The assertion may come at any time and the synchronizers release it, so it has no hold check.
diff -ru a/constraints/shift.sdc b/constraints/shift.sdc
--- a/constraints/shift.sdc
+++ b/constraints/shift.sdc
@@ -55,8 +55,8 @@
 set_output_delay {*}$outside -min 0 [get_ports cfg_clk_out]
 
 # Bound the reset assertion
-# Both resets are asserted asynchronously and only reach the set and reset pins of the
-# synchronizers, so their paths keep a bound of one scan period.
+# Both resets only reach the synchronizers, at their set and reset pins or, for core_rst_n, at the
+# first stage that samples it for the AXI readies, so their paths keep a bound of one scan period.
 set_max_delay -ignore_clock_latency $scan_period -from [get_ports {core_rst_n cfg_rst_n}]
 
 # The assertion may come at any time and the synchronizers release it, so it has no hold check.
diff -ru a/rtl/pfb_clocking.v b/rtl/pfb_clocking.v
--- a/rtl/pfb_clocking.v
+++ b/rtl/pfb_clocking.v
@@ -9,11 +9,11 @@
     output cfg_clk_out,
     output core_reset_n,
     output cfg_reset_n,
+    output cfg_reset_sampled_n,
     output core_ready
 );
 
     wire divider_reset_n;
-    wire divider_enable;
     wire divided_clock;
     reg  divider_toggle;
 
@@ -41,13 +41,12 @@
         else
             divider_toggle <= ~divider_toggle;
 
-    // Stop the divided clocks as soon as cfg_rst_n falls. The toggle itself
-    // only clears at the next core edge, which would pass one more pulse.
-    assign divider_enable = divider_toggle & divider_reset_n;
-
+    // Enable the divided clocks from the toggle flop alone, so that they stop
+    // with whole pulses. The toggle clears on the first core edge after
+    // cfg_rst_n falls, so one more pulse can pass on the first or second edge.
     clock_gate u_cfg_clock_gate (
         .clock       (core_clk),
-        .enable      (divider_enable),
+        .enable      (divider_toggle),
         .test_enable (scan_mode),
         .gated_clock (divided_clock)
     );
@@ -56,7 +55,7 @@
 
     clock_gate u_cfg_port_gate (
         .clock       (core_clk),
-        .enable      (divider_enable),
+        .enable      (divider_toggle),
         .test_enable (scan_mode),
         .gated_clock (cfg_clk_out)
     );
@@ -69,8 +68,22 @@
         .reset_out_n (cfg_reset_n)
     );
 
+    // cfg reset seen from core_clk, for the core's takes of cfg requests
+    reset_sync #(
+        .FALLING_EDGE (1)
+    ) u_cfg_reset_sample (
+        .clock       (core_clk),
+        .reset_in_n  (cfg_reset_n),
+        .scan_mode   (scan_mode),
+        .reset_out_n (cfg_reset_sampled_n)
+    );
+
     // core reset seen from cfg_clk, to hold the AXI readies
-    reset_sync u_core_ready_sync (
+    // The assertion is synchronized too, because the register file keeps
+    // running through a core reset.
+    reset_sync #(
+        .ASYNC_ASSERT (0)
+    ) u_core_ready_sync (
         .clock       (divided_clock),
         .reset_in_n  (core_rst_n),
         .scan_mode   (scan_mode),
diff -ru a/rtl/pfb_core_control.v b/rtl/pfb_core_control.v
--- a/rtl/pfb_core_control.v
+++ b/rtl/pfb_core_control.v
@@ -4,7 +4,7 @@
     input             clock,
     input             reset_n,
     input             scan_en,
-    input             cfg_reset_n,
+    input             cfg_reset_sampled_n,
     input             apply_request,
     input             clear_request,
     input      [16:0] clear_mask,
@@ -47,15 +47,17 @@
 
     // Take requests only once the cfg domain has run a full cfg cycle out of
     // reset. A request flop that came up at random, or was frozen by a cfg
-    // reset, is cleared by then. The take also reads cfg_reset_n directly,
-    // because it falls at once when cfg_rst_n is asserted.
+    // reset, is cleared by then. The take also reads the cfg reset as sampled
+    // on the falling edge before it, so a cfg_rst_n asserted half a cycle
+    // before the take edge drops the request, and everything that the take
+    // changes acts on that one sample.
     always @(posedge clock)
         if (!reset_n) begin
             cfg_released <= 1'b0;
             cfg_running <= 1'b0;
         end else begin
-            cfg_released <= cfg_reset_n;
-            cfg_running <= cfg_released & cfg_reset_n;
+            cfg_released <= cfg_reset_sampled_n;
+            cfg_running <= cfg_released & cfg_reset_sampled_n;
         end
 
     // Detect the first core cycle of each request. The delayed copies reset to
@@ -69,8 +71,8 @@
             clear_delayed <= clear_request;
         end
 
-    assign apply_take = apply_request & ~apply_delayed & cfg_running & cfg_reset_n;
-    assign clear_take = clear_request & ~clear_delayed & cfg_running & cfg_reset_n;
+    assign apply_take = apply_request & ~apply_delayed & cfg_running & cfg_reset_sampled_n;
+    assign clear_take = clear_request & ~clear_delayed & cfg_running & cfg_reset_sampled_n;
 
     // applied settings
     clock_gate u_settings_gate (
diff -ru a/rtl/pfb_regs.v b/rtl/pfb_regs.v
--- a/rtl/pfb_regs.v
+++ b/rtl/pfb_regs.v
@@ -291,7 +291,7 @@
     always @* begin
         case (read_word)
             ID_WORD:
-                read_value = {16'h5046, 8'h03, TAPS_FIELD};
+                read_value = {16'h5046, 8'h04, TAPS_FIELD};
             CONTROL_WORD:
                 read_value = {8'd0, staged_lane_enable, 5'd0, staged_phase, 7'd0, staged_ingest_enable};
             STATUS_WORD:
diff -ru a/rtl/reset_sync.v b/rtl/reset_sync.v
--- a/rtl/reset_sync.v
+++ b/rtl/reset_sync.v
@@ -1,34 +1,66 @@
 // Reset synchronizer
 
-module reset_sync (
+module reset_sync #(
+    parameter ASYNC_ASSERT = 1,
+    parameter FALLING_EDGE = 0
+) (
     input  clock,
     input  reset_in_n,
     input  scan_mode,
     output reset_out_n
 );
 
-    wire first_released;
     wire reset_held;
 
-    // Both stages use the inverted output directly. The first is cleared by
-    // SETN, so its QN is low in reset and high one edge after release. The
-    // second is preset by RESETN, so its QN is high in reset and falls on the
-    // second edge.
-    DFFASRHQNx1_ASAP7_75t_R u_first_stage (
-        .CLK    (clock),
-        .D      (1'b0),
-        .RESETN (1'b1),
-        .SETN   (reset_in_n),
-        .QN     (first_released)
-    );
-
-    DFFASRHQNx1_ASAP7_75t_R u_second_stage (
-        .CLK    (clock),
-        .D      (first_released),
-        .RESETN (reset_in_n),
-        .SETN   (1'b1),
-        .QN     (reset_held)
-    );
+    generate
+        if (FALLING_EDGE) begin : falling
+            // One stage on the falling edge, for a reset that is already
+            // released on this clock's rising edges. Its receivers on the next
+            // rising edge all act on this one sample.
+            wire inverted_clock;
+
+            assign inverted_clock = ~clock;
+
+            DFFASRHQNx1_ASAP7_75t_R u_stage (
+                .CLK    (inverted_clock),
+                .D      (reset_in_n),
+                .RESETN (1'b1),
+                .SETN   (1'b1),
+                .QN     (reset_held)
+            );
+        end else begin : rising
+            wire first_input;
+            wire first_set_n;
+            wire second_reset_n;
+            wire first_released;
+
+            // Assert at once through the set and reset pins, or, for receivers
+            // that this reset does not clear, sample the assertion as well.
+            assign first_input = ASYNC_ASSERT ? 1'b0 : ~reset_in_n;
+            assign first_set_n = ASYNC_ASSERT ? reset_in_n : 1'b1;
+            assign second_reset_n = ASYNC_ASSERT ? reset_in_n : 1'b1;
+
+            // Both stages use the inverted output directly. The first is
+            // cleared by SETN, so its QN is low in reset and high one edge
+            // after release. The second is preset by RESETN, so its QN is high
+            // in reset and falls on the second edge.
+            DFFASRHQNx1_ASAP7_75t_R u_first_stage (
+                .CLK    (clock),
+                .D      (first_input),
+                .RESETN (1'b1),
+                .SETN   (first_set_n),
+                .QN     (first_released)
+            );
+
+            DFFASRHQNx1_ASAP7_75t_R u_second_stage (
+                .CLK    (clock),
+                .D      (first_released),
+                .RESETN (second_reset_n),
+                .SETN   (1'b1),
+                .QN     (reset_held)
+            );
+        end
+    endgenerate
 
     // release in scan mode
     assign reset_out_n = ~reset_held | scan_mode;
diff -ru a/rtl/shama_pfb.v b/rtl/shama_pfb.v
--- a/rtl/shama_pfb.v
+++ b/rtl/shama_pfb.v
@@ -44,6 +44,7 @@
     wire cfg_clk;
     wire core_reset_n;
     wire cfg_reset_n;
+    wire cfg_reset_sampled_n;
     wire core_ready;
 
     // ingest and commutator
@@ -110,15 +111,16 @@
     assign scan_out = 16'd0;
 
     pfb_clocking u_clocking (
-        .core_clk     (core_clk),
-        .core_rst_n   (core_rst_n),
-        .cfg_rst_n    (cfg_rst_n),
-        .scan_mode    (scan_mode),
-        .cfg_clk      (cfg_clk),
-        .cfg_clk_out  (cfg_clk_out),
-        .core_reset_n (core_reset_n),
-        .cfg_reset_n  (cfg_reset_n),
-        .core_ready   (core_ready)
+        .core_clk            (core_clk),
+        .core_rst_n          (core_rst_n),
+        .cfg_rst_n           (cfg_rst_n),
+        .scan_mode           (scan_mode),
+        .cfg_clk             (cfg_clk),
+        .cfg_clk_out         (cfg_clk_out),
+        .core_reset_n        (core_reset_n),
+        .cfg_reset_n         (cfg_reset_n),
+        .cfg_reset_sampled_n (cfg_reset_sampled_n),
+        .core_ready          (core_ready)
     );
 
     pfb_ingest u_ingest (
@@ -249,7 +251,7 @@
         .clock                 (core_clk),
         .reset_n               (core_reset_n),
         .scan_en               (scan_en),
-        .cfg_reset_n           (cfg_reset_n),
+        .cfg_reset_sampled_n   (cfg_reset_sampled_n),
         .apply_request         (apply_request),
         .clear_request         (clear_request),
         .clear_mask            (clear_mask),
