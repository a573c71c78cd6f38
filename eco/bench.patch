Version 0x02 function change, testbench and tests

diff --git a/tb/README.rst b/tb/README.rst
index 8e165e2..e0d06a4 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -38,7 +38,9 @@ Test             What it covers
 ``markers``      No marker, aligned markers every 192 samples, restarts on a
                  word boundary, inside a word, during a block read-out, on the
                  frame after a block completes and on its last sample, five
-                 markers back to back, and an ingest toggle.
+                 markers back to back, and an ingest toggle. Two STATUS clears
+                 without bit 16 (bits 15-0, and bit 16 with its byte strobe
+                 low) must leave REALIGN_COUNT as it was.
 ``phase``        Every phase for a block each, changed by apply while
                  streaming, four applies a few frames apart, and a new sequence
                  at phase 5.
@@ -47,7 +49,11 @@ Test             What it covers
 ``saturation``   Single clipped frames on every branch (I and Q) and every odd
                  subcarrier, partial clears, sweeps of a clear and of a read
                  against a single clipped frame at both cfg_clk phases, and a
-                 stream of extreme samples with a clear in the middle.
+                 stream of extreme samples with a clear in the middle. After
+                 each swept clear REALIGN_COUNT must read 1 where the
+                 realignment flag is set and 0 where it is clear, so the count
+                 and the flag are cleared on the same edge and both keep a
+                 realignment that comes on it.
 ``axi``          ID, read-only registers, CONTROL and COEF fields and strobes,
                  unused COEF slots, unmapped addresses, ignored address bits,
                  address before data and data before address, delayed
@@ -66,6 +72,9 @@ Test             What it covers
                  reads ACTIVE or STATUS against the interface page, presents an
                  access in the first cycle after release, and checks that a
                  fresh apply and a fresh clear each take effect exactly once.
+                 A clear case starts from a nonzero REALIGN_COUNT, which must
+                 be zero afterwards exactly when the flag was cleared. A clear
+                 taken on the edge of a realignment must leave the count at 1.
 ===============  ==============================================================
 
 For sign-off, run the first nine with seeds 1 to 9, ``resets`` once more
@@ -99,8 +108,9 @@ these, and says so in its messages when one is broken:
 - A register write performed while the core is in reset still changes the
   register file.
 
-The bench does not check the scan chains, the wrap of REALIGN_COUNT or
-BLOCK_COUNT, or STATUS and ACTIVE reads within 40 cycles of a core reset.
+The bench does not check the scan chains, the top of REALIGN_COUNT (see
+REALIGN_COUNT test below), the wrap of BLOCK_COUNT, or STATUS and ACTIVE reads
+within 40 cycles of a core reset.
 
 Running with Verilator
 ----------------------
@@ -147,6 +157,25 @@ You can see it fail with ``+limit=11``, or by building with
 ``-DLATENCY_LATE_WRITE``, which makes its own record of each write one edge
 late. The simulator reads ``tests/latency.f`` in the same way as the bench.
 
+REALIGN_COUNT test
+------------------
+
+``tests/realign_count_tb.sv`` drives the ports alone. It sends 65,535 frames
+back to back, each with the marker, so that every frame after the first
+restarts the sequence, and reads REALIGN_COUNT at 0xFFFE. One more frame must
+give 0xFFFF, and 1,000 more must leave it there. A STATUS clear without
+bit 16 must keep the count, one with bit 16 must clear it and the flag, and
+three more restarts must then read 3. It ends with ``BENCH PASS`` or
+``BENCH FAIL``::
+
+    verilator --binary --timing -Wno-fatal -j 4 --Mdir build/realign_count \
+        -f tests/realign_count.f --top realign_count_tb -o realign_count
+    build/realign_count/realign_count
+
+The run takes about 66,800 cycles. That is past the bench's watchdog, and
+every bench run is repeated for each gate-level start and each mutant, so the
+top of the count is checked here and not in the bench.
+
 Models
 ------
 
diff --git a/tb/shama_pfb_check.svh b/tb/shama_pfb_check.svh
index a712ef4..e734d0d 100644
--- a/tb/shama_pfb_check.svh
+++ b/tb/shama_pfb_check.svh
@@ -503,4 +503,15 @@
         $display("%s reaches STATUS %0d edges after its frame, and a clear on that edge leaves it set",
                  flag_names[flag], read_latency);
     end
+
+    // REALIGN_COUNT reads 1 after every swept clear that leaves the flag set, and 0 after the others
+    foreach (sweep_offset[trial]) begin
+      if (trial >= READ_SWEEP)
+        continue;
+      if (!tagged_read.exists(COUNT_TAG + trial) || !tagged_read.exists(trial))
+        fail($sformatf("sweep trial %0d has no REALIGN_COUNT read", trial));
+      else if (tagged_read[COUNT_TAG + trial] != 32'(tagged_read[trial][STATUS_REALIGN]))
+        fail($sformatf("clear %0d edges after a realignment: REALIGN_COUNT %0d, realignment flag %b",
+                       sweep_offset[trial], tagged_read[COUNT_TAG + trial], tagged_read[trial][STATUS_REALIGN]));
+    end
   endfunction
diff --git a/tb/shama_pfb_tb.sv b/tb/shama_pfb_tb.sv
index d9c9f85..13a1852 100644
--- a/tb/shama_pfb_tb.sv
+++ b/tb/shama_pfb_tb.sv
@@ -6,7 +6,9 @@ module shama_pfb_tb;
 
   import pfb_model_pkg::*;
 
-  `include "tb/shama_pfb_ports.svh"
+  // The includes name no folder, because the tools look in the working folder
+  // first and would take the release's files over those of a patched copy.
+  `include "shama_pfb_ports.svh"
 
   // Register map
   localparam bit [11:0] ADDR_ID      = 12'h000;
@@ -16,7 +18,7 @@ module shama_pfb_tb;
   localparam bit [11:0] ADDR_BLOCKS  = 12'h010;
   localparam bit [11:0] ADDR_ACTIVE  = 12'h014;
   localparam bit [11:0] ADDR_COEF    = 12'h100;
-  localparam bit [31:0] ID_VALUE     = {16'h5046, 8'h01, 8'(TAPS)};
+  localparam bit [31:0] ID_VALUE     = {16'h5046, 8'h02, 8'(TAPS)};
   localparam bit [31:0] CONTROL_MASK = 32'h00FF_0701;
   localparam bit [31:0] APPLY        = 32'h8000_0000;
 
@@ -850,8 +852,8 @@ module shama_pfb_tb;
     wait_cycles(READY_TO_START + BLOCK_CYCLES + 8);
   endtask
 
-  `include "tb/shama_pfb_tests.svh"
-  `include "tb/shama_pfb_check.svh"
+  `include "shama_pfb_tests.svh"
+  `include "shama_pfb_check.svh"
 
   // Run
   initial begin : main
diff --git a/tb/shama_pfb_tests.svh b/tb/shama_pfb_tests.svh
index e996134..b9799c6 100644
--- a/tb/shama_pfb_tests.svh
+++ b/tb/shama_pfb_tests.svh
@@ -5,8 +5,10 @@
   int tone_end[$];
   int tone_index[$];
 
-  // Flag sweep trials of the saturation run, clears below READ_SWEEP
+  // Flag sweep trials of the saturation run, clears below READ_SWEEP, and the
+  // tags of the REALIGN_COUNT reads of the clear sweep
   localparam int READ_SWEEP = 1000;
+  localparam int COUNT_TAG = 2000;
   int sweep_offset[int];
   int sweep_branch;
   int sweep_subcarrier;
@@ -88,6 +90,22 @@
     wait_cycles(4 - EVENT_DELAY_LOW);
   endtask
 
+  // A STATUS write that clears without bit 16 leaves REALIGN_COUNT as it is
+  task automatic clear_keeps_count(bit [31:0] data, bit [3:0] strb);
+    bit [31:0] count_before;
+    bit [31:0] count_after;
+    quiet();
+    axi_read(ADDR_REALIGN, count_before);
+    axi_write(ADDR_STATUS, data, strb);
+    axi_read(ADDR_REALIGN, count_after);
+    wait_cycles(4 - EVENT_DELAY_LOW);
+    if (count_before == 32'h0)
+      fail("REALIGN_COUNT is zero before a clear that must keep it");
+    else if (count_after != count_before)
+      fail($sformatf("STATUS write %08h with strobes %b changed REALIGN_COUNT from %0d to %0d", data, strb,
+                     count_before, count_after));
+  endtask
+
   // Workload: back-to-back frames on every lane
   task automatic test_workload();
     int coefs[COEF_COUNT];
@@ -209,6 +227,10 @@
     push_random_frames(BLOCK_SAMPLES + HOP_SAMPLES + 10);
     read_status_set();
 
+    $display("markers: clears without bit 16, and bit 16 without its byte strobe");
+    clear_keeps_count(32'h0000_FFFF, 4'b1111);
+    clear_keeps_count(32'h0001_FFFF, 4'b1011);
+
     $display("markers: clear the realignment flag");
     axi_write(ADDR_STATUS, 32'h0001_0000, 4'b0100);
     read_status_set();
@@ -462,6 +484,8 @@
       sweep_offset[trial] = offset;
       id = submit(read_request(ADDR_STATUS, 1'b0, trial));
       wait_request(id);
+      id = submit(read_request(ADDR_REALIGN, 1'b0, COUNT_TAG + trial));
+      wait_request(id);
       axi_write(ADDR_STATUS, 32'h0001_FFFF);
     end
 
@@ -1052,6 +1076,10 @@
     if (!data[STATUS_REALIGN])
       fail($sformatf("STATUS %08h: the realignment due on the take edge %0d of a clear was lost, so the clear was taken again or the flag missed its ninth edge",
                      data, take_edge));
+    sweep_read(ADDR_REALIGN, 1'b0, data);
+    if (data != 32'd1)
+      fail($sformatf("REALIGN_COUNT %0d after a clear taken on the edge %0d of a realignment, expected 1",
+                     data, take_edge));
   endtask
 
   // The edge at which the write is presented is P. The slave accepts it at P + 2,
@@ -1086,6 +1114,8 @@
     bit [31:0] old_active;
     bit [31:0] expected;
     bit [31:0] data;
+    bit [31:0] count_before;
+    bit [31:0] count;
     axi_request_t item;
     string reset_name;
     string outcome;
@@ -1098,15 +1128,20 @@
     fresh_clear_checks();
 
     // Request. A clear meets a realignment that is well clear of the last
-    // clear, so that the model can decide every later read.
+    // clear, so that the model can decide every later read, and a nonzero
+    // REALIGN_COUNT.
     old_active = sweep_active;
     new_phase = other_phase(sweep_active);
     new_active = control_word(1'b1, new_phase, 8'hFF, 1'b0);
+    count_before = 32'h0;
     if (clear_kind) begin
       sweep_feed();
       sweep_restart_edge = cycle + 10;
       mark_frame_at(sweep_restart_edge);
       sweep_wait_until(sweep_restart_edge + EVENT_DELAY_HIGH);
+      sweep_read(ADDR_REALIGN, 1'b0, count_before);
+      if (count_before == 32'h0)
+        fail("REALIGN_COUNT is zero before the swept clear");
       item = write_request(ADDR_STATUS, SWEEP_CLEAR);
     end else begin
       stage_sweep_coefs(1'b0);
@@ -1156,6 +1191,13 @@
     if (clear_kind) begin
       sweep_read(ADDR_STATUS, 1'b1, data);
       expected = core ? 32'h0 : in_force ? 32'h8000_0000 : 32'h8001_0000;
+
+      // The count goes with the flag. The model cannot decide the count after a
+      // clear that met a realignment, so the read is judged here.
+      sweep_read(ADDR_REALIGN, 1'b0, count);
+      if (count !== (expected[STATUS_REALIGN] ? count_before : 32'h0))
+        fail($sformatf("REALIGN_COUNT after %s in cycle %0d of the clear: expected %0d, seen %0d", reset_name,
+                       offset, expected[STATUS_REALIGN] ? count_before : 32'h0, count));
     end else begin
       sweep_read(ADDR_ACTIVE, 1'b1, data);
       expected = in_force ? new_active : core ? 32'h0 : old_active;
@@ -1166,9 +1208,10 @@
     else
       sweep_lost++;
     outcome = in_force ? "in force" : core ? "cleared by the core reset" : "not taken";
-    $display("reset_sweep: case %0d of %0d: %s, %s %s (cycle %0d): %s, %s %08h", number, total,
+    $display("reset_sweep: case %0d of %0d: %s, %s %s (cycle %0d): %s, %s %08h%s", number, total,
              clear_kind ? "clear" : "apply", reset_name, sweep_cycle_name(offset), offset, outcome,
-             clear_kind ? "STATUS" : "ACTIVE", data);
+             clear_kind ? "STATUS" : "ACTIVE", data,
+             clear_kind ? $sformatf(", REALIGN_COUNT %0d from %0d", count, count_before) : "");
     if (data !== expected)
       fail($sformatf("%s after %s in cycle %0d of the request: expected %08h (%s), seen %08h",
                      clear_kind ? "STATUS" : "ACTIVE", reset_name, offset, expected, outcome, data));
diff --git a/tb/sim.f b/tb/sim.f
index 0a9d29b..45626ba 100644
--- a/tb/sim.f
+++ b/tb/sim.f
@@ -1,5 +1,5 @@
 // Shama-PFB testbench sources, paths from the repository root
-+incdir+.
++incdir+tb
 --timescale 1ns/1ps
 model/pfb_model.sv
 rtl/clock_gate.v
diff --git a/tests/realign_count.f b/tests/realign_count.f
new file mode 100644
index 0000000..b2a31cf
--- /dev/null
+++ b/tests/realign_count.f
@@ -0,0 +1,24 @@
+// Shama-PFB REALIGN_COUNT test sources, paths from the repository root
+--timescale 1ns/1ps
+rtl/clock_gate.v
+rtl/pfb_block_control.v
+rtl/pfb_booth_row.v
+rtl/pfb_branch.v
+rtl/pfb_clocking.v
+rtl/pfb_commutator.v
+rtl/pfb_compress_tree.v
+rtl/pfb_compressor32.v
+rtl/pfb_compressor42.v
+rtl/pfb_core_control.v
+rtl/pfb_dft8.v
+rtl/pfb_ingest.v
+rtl/pfb_lane_out.v
+rtl/pfb_regs.v
+rtl/pfb_subcarrier.v
+rtl/reset_sync.v
+rtl/shama_pfb.v
+rtl/sram_256x128.v
+tb/models/DFFASRHQNx1_ASAP7_75t_R.v
+tb/models/ICGx1_ASAP7_75t_R.v
+tb/models/fakeram_256x128.v
+tests/realign_count_tb.sv
diff --git a/tests/realign_count_tb.sv b/tests/realign_count_tb.sv
new file mode 100644
index 0000000..e2e67f2
--- /dev/null
+++ b/tests/realign_count_tb.sv
@@ -0,0 +1,178 @@
+// Shama-PFB REALIGN_COUNT saturation test
+
+`timescale 1ns/1ps
+
+module realign_count_tb;
+
+  localparam real PERIOD_NS = 0.909;
+  localparam bit [11:0] ADDR_CONTROL = 12'h004;
+  localparam bit [11:0] ADDR_STATUS = 12'h008;
+  localparam bit [11:0] ADDR_REALIGN = 12'h00C;
+  localparam int STATUS_REALIGN = 16;
+  localparam int SETTLE_CYCLES = 30;
+
+  `include "tb/shama_pfb_ports.svh"
+
+  int cycle;
+  int errors;
+
+  initial core_clk = 1'b0;
+  always #(PERIOD_NS / 2.0) core_clk = ~core_clk;
+  always @(posedge core_clk) cycle++;
+
+  task automatic next_cycle();
+    @(posedge core_clk);
+    #(PERIOD_NS * 0.25);
+  endtask
+
+  // One AXI4-Lite transfer. The outputs change only after cfg_clk_out edges, as
+  // the control fabric drives them, and a handshake is judged from the values
+  // sampled before the edge.
+  task automatic axi_transfer(bit write, bit [11:0] addr, bit [31:0] wdata, bit [3:0] strb,
+                              output bit [31:0] rdata);
+    bit address_ready;
+    bit data_ready;
+    bit response_valid;
+    bit [31:0] response_data;
+    bit done;
+    int waited;
+
+    while (cfg_clk_out !== 1'b1)
+      next_cycle();
+    if (write) begin
+      s_axi_awaddr = addr;
+      s_axi_awvalid = 1'b1;
+      s_axi_wdata = wdata;
+      s_axi_wstrb = strb;
+      s_axi_wvalid = 1'b1;
+      s_axi_bready = 1'b1;
+    end else begin
+      s_axi_araddr = addr;
+      s_axi_arvalid = 1'b1;
+      s_axi_rready = 1'b1;
+    end
+    rdata = 32'h0;
+    done = 1'b0;
+    for (waited = 0; waited < 100 && !done; waited++) begin
+      #(PERIOD_NS * 0.5);
+      address_ready = write ? s_axi_awready === 1'b1 : s_axi_arready === 1'b1;
+      data_ready = s_axi_wready === 1'b1;
+      response_valid = write ? s_axi_bvalid === 1'b1 : s_axi_rvalid === 1'b1;
+      response_data = s_axi_rdata;
+      next_cycle();
+      if (cfg_clk_out !== 1'b1)
+        continue;
+      if (address_ready) begin
+        s_axi_awvalid = 1'b0;
+        s_axi_arvalid = 1'b0;
+      end
+      if (data_ready)
+        s_axi_wvalid = 1'b0;
+      if (response_valid && !s_axi_awvalid && !s_axi_wvalid && !s_axi_arvalid) begin
+        rdata = response_data;
+        done = 1'b1;
+      end
+    end
+    s_axi_bready = 1'b0;
+    s_axi_rready = 1'b0;
+    if (!done) begin
+      $display("realign count: ERROR: %s of %03h got no response", write ? "write" : "read", addr);
+      errors++;
+    end
+  endtask
+
+  task automatic axi_write(bit [11:0] addr, bit [31:0] data, bit [3:0] strb);
+    bit [31:0] unused;
+    axi_transfer(1'b1, addr, data, strb, unused);
+  endtask
+
+  task automatic axi_read(bit [11:0] addr, output bit [31:0] data);
+    axi_transfer(1'b0, addr, 32'h0, 4'h0, data);
+  endtask
+
+  // Back-to-back frames that each carry the marker, so every one after the
+  // first of a sequence restarts it, then an idle input until the flag and the
+  // count have settled
+  task automatic marked_frames(int count);
+    for (int frame = 0; frame < count; frame++) begin
+      in_valid = 1'b1;
+      in_mark = 1'b1;
+      next_cycle();
+    end
+    in_valid = 1'b0;
+    in_mark = 1'b0;
+    repeat (SETTLE_CYCLES) next_cycle();
+  endtask
+
+  // Read REALIGN_COUNT and the realignment flag, and compare both
+  task automatic expect_count(string step, bit [31:0] count, bit flag);
+    bit [31:0] seen_count;
+    bit [31:0] seen_status;
+    axi_read(ADDR_REALIGN, seen_count);
+    axi_read(ADDR_STATUS, seen_status);
+    $display("realign count: %s: REALIGN_COUNT %04h, realignment flag %b at cycle %0d", step, seen_count,
+             seen_status[STATUS_REALIGN], cycle);
+    if (seen_count !== count) begin
+      $display("realign count: ERROR: %s: REALIGN_COUNT %08h, expected %08h", step, seen_count, count);
+      errors++;
+    end
+    if (seen_status[STATUS_REALIGN] !== flag) begin
+      $display("realign count: ERROR: %s: realignment flag %b, expected %b", step, seen_status[STATUS_REALIGN],
+               flag);
+      errors++;
+    end
+  endtask
+
+  initial begin : main
+    cycle = 0;
+    errors = 0;
+    {core_rst_n, cfg_rst_n} = 2'b00;
+    {in_valid, in_mark, in_data} = '0;
+    {scan_en, scan_mode, scan_in} = '0;
+    {s_axi_awvalid, s_axi_wvalid, s_axi_bready, s_axi_arvalid, s_axi_rready} = '0;
+    {s_axi_awaddr, s_axi_wdata, s_axi_wstrb, s_axi_araddr} = '0;
+
+    // Reset, then ingest on with every lane off
+    repeat (8) next_cycle();
+    core_rst_n = 1'b1;
+    cfg_rst_n = 1'b1;
+    repeat (12) next_cycle();
+    axi_write(ADDR_CONTROL, 32'h8000_0001, 4'hF);
+    repeat (8) next_cycle();
+    expect_count("after reset", 32'h0, 1'b0);
+
+    // One frame locks the sequence and each later one realigns it
+    $display("realign count: 65535 marked frames");
+    marked_frames(65535);
+    expect_count("one below the top", 32'hFFFE, 1'b1);
+    marked_frames(1);
+    expect_count("at the top", 32'hFFFF, 1'b1);
+    marked_frames(1000);
+    expect_count("held after 1000 more", 32'hFFFF, 1'b1);
+
+    // A clear without bit 16 keeps the count, one with it clears the count
+    axi_write(ADDR_STATUS, 32'h0000_FFFF, 4'hF);
+    expect_count("held after a clear without bit 16", 32'hFFFF, 1'b1);
+    axi_write(ADDR_STATUS, 32'h0001_0000, 4'b0100);
+    expect_count("cleared at the top", 32'h0, 1'b0);
+    marked_frames(3);
+    expect_count("counting again", 32'h3, 1'b1);
+
+    if (errors == 0)
+      $display("BENCH PASS");
+    else begin
+      $display("BENCH FAIL: %0d errors", errors);
+      $error("realign_count_tb: %0d errors", errors);
+    end
+    $finish;
+  end
+
+  // Watchdog
+  initial begin
+    #(PERIOD_NS * 80000);
+    $display("BENCH FAIL: watchdog");
+    $error("realign_count_tb: watchdog");
+    $finish;
+  end
+
+endmodule
