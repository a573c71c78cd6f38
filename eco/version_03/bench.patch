Version 0x03 input gap flag, testbench checks and runs

diff --git a/design.json b/design.json
index a4c730b..e6fb72e 100644
--- a/design.json
+++ b/design.json
@@ -63,7 +63,8 @@
       "+test=tone +seed=8",
       "+test=resets +seed=9",
       "+test=resets +seed=10 +verilator+rand+reset+2 +verilator+seed+10",
-      "+test=reset_sweep +seed=11 +verilator+rand+reset+2 +verilator+seed+11"
+      "+test=reset_sweep +seed=11 +verilator+rand+reset+2 +verilator+seed+11",
+      "+test=input_gap +seed=12 +verilator+rand+reset+2 +verilator+seed+12"
     ]
   },
   "spec": "doc/interface.rst",
diff --git a/tb/README.rst b/tb/README.rst
index 484e1f3..cacc8ce 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -6,6 +6,8 @@ TAPS at its default, and checks it at its ports against the reference model
 ``pfb_model_pkg`` (``model/pfb_model.sv``). The model follows the signal flow
 of the Shama-PFB interface page step by step, untimed, from the stream of
 valid frames to the lane blocks, and tracks the status flags and counters.
+It describes version 0x03, so ID must read 0x03 and STATUS bit 17 is the
+input gap flag.
 
 The bench records every core_clk cycle: the frame that the input register
 captures, the resets, the AXI4-Lite transfers and all lane outputs. At the end
@@ -75,11 +77,37 @@ Test             What it covers
                  A clear case starts from a nonzero REALIGN_COUNT, which must
                  be zero afterwards exactly when the flag was cleared. A clear
                  taken on the edge of a realignment must leave the count at 1.
+``input_gap``    Two sequences with one tap per branch, each ending with whole
+                 blocks. The first (lines labelled ``input_gap``) checks ID,
+                 and the input gap flag after reset, with ingest disabled,
+                 before the first marker and on either side of the marker that
+                 locks. Reads loaded 6 to 11 edges after a single empty slot
+                 must see the flag from the ninth on, and clears taken 6 to 11
+                 edges after one must leave it set up to the eighth, where the
+                 event meets the clear. STATUS writes with bit 17 while
+                 ``s_axi_wstrb[2]`` is low, without bit 17, and with no strobe
+                 must leave the flag. Applies keep ingest on, turn it off and
+                 turn it on, with empty slots on the first frame under the new
+                 settings or on the last one before them.
+
+                 The second (lines labelled ``gap_resets``) starts from the
+                 stream that the first leaves locked. It takes cfg_rst_n alone
+                 with the flag set before it and with an empty slot while it
+                 is low, core_rst_n alone and both resets, all in mid-traffic
+                 with an access in the first cycle after release. Then a clear
+                 of bits 16 and 17 with both flags set is met by core_rst_n,
+                 cfg_rst_n and both at 4 cycles in each core_clk cycle from
+                 the write to two cycles after the core takes it, 24 cases.
+                 After cfg_rst_n alone both flags and REALIGN_COUNT must be
+                 cleared together when the reset follows the take edge, and
+                 kept together otherwise.
 ===============  ==============================================================
 
 For sign-off, run the first nine with seeds 1 to 9, ``resets`` once more
 from a random start state (``+test=resets +seed=10 +verilator+rand+reset+2
 +verilator+seed+10``), and ``reset_sweep`` from one as well (``+seed=11``).
+Then run ``input_gap`` from a random start state with seed 12
+(``+test=input_gap +seed=12 +verilator+rand+reset+2 +verilator+seed+12``).
 Verilator reads the last two plusargs itself.
 
 Rules the bench adds
@@ -99,7 +127,8 @@ these, and says so in its messages when one is broken:
   run needs in full must fall outside the window. The saturation sweeps find
   the real latency of each flag, and fail unless the clear sweep and the read
   sweep give the same figure, which holds only if a flag whose event meets a
-  clear stays set.
+  clear stays set. The input gap flag has no such window, and every read is
+  compared against the eighth edge that the page gives.
 - A lane enable is taken as applied at the block start edge. Applies of lane
   enables must keep 8 edges away from a block start.
 - BLOCK_COUNT counts every block, also one with no lane enabled.
@@ -110,7 +139,8 @@ these, and says so in its messages when one is broken:
 
 The bench does not check the scan chains, the top of REALIGN_COUNT (see
 REALIGN_COUNT test below), the wrap of BLOCK_COUNT, or STATUS and ACTIVE reads
-within 40 cycles of a core reset.
+within 40 cycles of a core reset. ``input_gap`` judges the input gap flag in
+its first read after a core reset itself.
 
 Running with Verilator
 ----------------------
diff --git a/tb/shama_pfb_check.svh b/tb/shama_pfb_check.svh
index e734d0d..c56a377 100644
--- a/tb/shama_pfb_check.svh
+++ b/tb/shama_pfb_check.svh
@@ -56,7 +56,7 @@
   function automatic bit [31:0] cfg_register(pfb_model model, bit [11:0] addr);
     int index;
     if (addr[11:2] == ADDR_ID[11:2])
-      return ID_VALUE;
+      return model.id_register();
     if (addr[11:2] == ADDR_CONTROL[11:2])
       return shadow_control & CONTROL_MASK;
     if (addr[11:2] == ADDR_ACTIVE[11:2])
@@ -96,7 +96,7 @@
     int at_edge;
 
     at_edge = record.loaded - 1;
-    status_known = 32'h8001_FFFF;
+    status_known = 32'h8003_FFFF;
     realign_known = 1'b1;
     blocks_known = 1'b1;
     for (int delay = EVENT_DELAY_LOW; delay <= EVENT_DELAY_HIGH; delay++) begin
@@ -121,7 +121,7 @@
     case (record.addr[11:2])
       ADDR_STATUS[11:2]: begin
         expected = first_status;
-        known = status_known | 32'h7FFE_0000;
+        known = status_known | 32'h7FFC_0000;
       end
       ADDR_REALIGN[11:2]: begin
         expected = {16'h0, first_realign};
@@ -149,7 +149,7 @@
 
   // Register write as the cfg side performs it
   function automatic void perform_write(write_record_t record, output bit apply,
-                                        output bit clear, output bit [16:0] clear_bits);
+                                        output bit clear, output bit [17:0] clear_bits);
     bit [31:0] mask;
     int index;
     mask = {{8{record.strb[3]}}, {8{record.strb[2]}}, {8{record.strb[1]}}, {8{record.strb[0]}}};
@@ -161,7 +161,7 @@
       shadow_control &= CONTROL_MASK;
       apply = record.strb[3] && record.data[31];
     end else if (record.addr[11:2] == ADDR_STATUS[11:2]) begin
-      clear_bits = 17'(record.data & mask);
+      clear_bits = 18'(record.data & mask);
       clear = clear_bits != '0;
     end else if (coef_slot(record.addr) >= 0 && coef_slot(record.addr) < COEF_COUNT) begin
       index = coef_slot(record.addr);
@@ -186,7 +186,7 @@
     int read_index;
     bit do_apply;
     bit do_clear;
-    bit [16:0] bits;
+    bit [17:0] bits;
     int lane_change_edges[$];
     int block_start_edges[$];
     bit [7:0] expected_valid;
@@ -374,8 +374,8 @@
              lane_blocks_checked[6], lane_blocks_checked[7], samples_checked);
     $display("checked %0d register reads in full, %0d in part; %0d sequence starts at 271 edges",
              reads_checked, reads_partial, marker_timing);
-    $display("model: %0d stream frames, %0d blocks, %0d realignments, flags seen %05h",
-             model.stream_frames, model.ready_total, model.realign_total, model.flags_seen);
+    $display("model: %0d stream frames, %0d blocks, %0d realignments, %0d empty slots while locked, flags seen %05h",
+             model.stream_frames, model.ready_total, model.realign_total, model.gap_total, model.flags_seen);
     $display("model: %0d applies and clears taken, %0d dropped by a reset", model.requests_taken,
              model.requests_dropped);
 
diff --git a/tb/shama_pfb_tb.sv b/tb/shama_pfb_tb.sv
index 13a1852..04a3682 100644
--- a/tb/shama_pfb_tb.sv
+++ b/tb/shama_pfb_tb.sv
@@ -18,7 +18,6 @@ module shama_pfb_tb;
   localparam bit [11:0] ADDR_BLOCKS  = 12'h010;
   localparam bit [11:0] ADDR_ACTIVE  = 12'h014;
   localparam bit [11:0] ADDR_COEF    = 12'h100;
-  localparam bit [31:0] ID_VALUE     = {16'h5046, 8'h02, 8'(TAPS)};
   localparam bit [31:0] CONTROL_MASK = 32'h00FF_0701;
   localparam bit [31:0] APPLY        = 32'h8000_0000;
 
@@ -973,6 +972,7 @@ module shama_pfb_tb;
       "tone":       test_tone();
       "resets":     test_resets();
       "reset_sweep": test_reset_sweep();
+      "input_gap":  test_input_gap();
       default:      fail($sformatf("unknown test %s", test_name));
     endcase
 
diff --git a/tb/shama_pfb_tests.svh b/tb/shama_pfb_tests.svh
index b9799c6..ae0a0f1 100644
--- a/tb/shama_pfb_tests.svh
+++ b/tb/shama_pfb_tests.svh
@@ -1272,3 +1272,424 @@
     expect_lane_blocks = 2 * SWEEP_OFFSETS + 1;
     expect_marker_timing = 2 * SWEEP_OFFSETS + 1;
   endtask
+
+  // Input gap runs use one tap per branch, as the reset sweep does, so the
+  // flag, the lock and the planned realignments are the only status events
+  localparam bit [31:0] GAP_CLEAR = 32'h0002_0000;
+  localparam bit [31:0] GAP_AND_REALIGN_CLEAR = 32'h0003_0000;
+  localparam int GAP_RESET_OFFSETS = 8;
+
+  bit gap_locked;
+  string gap_sequence;
+
+  function automatic void choose_sweep_taps();
+    for (int p = 0; p < 8; p++) begin
+      sweep_tap[p] = rand_range(0, TAPS - 1);
+      sweep_coef[p] = 0;
+      sweep_previous_coef[p] = 0;
+    end
+  endfunction
+
+  // Empty the queued slot that the input register captures at edge_index
+  function automatic void empty_slot_at(int edge_index);
+    int index;
+    index = edge_index - cycle - 1;
+    if (index < 0 || index >= frame_queue.size())
+      fail($sformatf("no queued frame to empty at edge %0d", edge_index));
+    else begin
+      frame_queue[index].valid = 1'b0;
+      frame_queue[index].mark = rand32() % 2 == 0;
+    end
+  endfunction
+
+  function automatic void expect_gap(string step, bit [31:0] data, bit expected);
+    $display("%s: %s: STATUS %08h, input gap flag %b", gap_sequence, step, data, data[STATUS_GAP]);
+    if (data[STATUS_GAP] !== expected)
+      fail($sformatf("input gap flag %b %s (STATUS %08h), expected %b", data[STATUS_GAP], step, data,
+                     expected));
+  endfunction
+
+  task automatic read_gap(string step, bit expected);
+    bit [31:0] data;
+    sweep_read(ADDR_STATUS, 1'b0, data);
+    expect_gap(step, data, expected);
+  endtask
+
+  // Clear the flag with no empty slot pending, and see it go
+  task automatic clear_gap();
+    sweep_feed();
+    axi_write(ADDR_STATUS, GAP_CLEAR, 4'b0100);
+    read_gap("after a clear of bit 17 under s_axi_wstrb[2]", 1'b0);
+  endtask
+
+  // A read presented on cfg_clk edge P is loaded at P + 4
+  task automatic read_status_loaded_at(int load_edge, output bit [31:0] data);
+    int id;
+    present_on_cfg_edge(load_edge - 4, read_request(ADDR_STATUS, 1'b0), id);
+    wait_request(id);
+    if (request_handshake[id] + 2 != load_edge)
+      fail($sformatf("STATUS read loaded at edge %0d, planned %0d", request_handshake[id] + 2, load_edge));
+    data = request_rdata[id];
+  endtask
+
+  // A write presented on cfg_clk edge P is taken by the core at P + 5
+  task automatic write_taken_at(int take_edge, axi_request_t item);
+    int id;
+    present_on_cfg_edge(take_edge - 5, item, id);
+    wait_request(id);
+    if (apply_edge(id) != take_edge)
+      fail($sformatf("%s write taken at edge %0d, planned %0d", register_name(item.addr), apply_edge(id),
+                     take_edge));
+  endtask
+
+  function automatic int planned_take_edge(int lead);
+    return cfg_edge_from(cycle + lead) + 5;
+  endfunction
+
+  task automatic lock_stream(output int marker_edge);
+    sweep_feed();
+    marker_edge = cycle + 10;
+    mark_frame_at(marker_edge);
+    sweep_wait_until(marker_edge + 2);
+    gap_locked = 1'b1;
+  endtask
+
+  task automatic apply_and_lock();
+    int edge_index;
+    int marker_edge;
+    sweep_feed();
+    apply_control(1'b1, rand_range(0, 7), 8'hFF, edge_index);
+    lock_stream(marker_edge);
+  endtask
+
+  // Read presented in the first cycle after a reset ends
+  task automatic read_in_first_cycle(bit [11:0] addr, output bit [31:0] data);
+    axi_request_t item;
+    int id;
+    item = read_request(addr, 1'b0);
+    item.immediate = 1'b1;
+    id = submit(item);
+    next_cycle();
+    #(period_ns * 0.3);
+    if (s_axi_arvalid !== 1'b1)
+      fail("read not presented in the first cycle after reset release");
+    wait_request(id);
+    if (request_aborted[id] || !request_done[id])
+      fail("read presented in the first cycle after reset release did not complete");
+    data = request_rdata[id];
+  endtask
+
+  // When an empty slot sets the flag, and which STATUS writes clear it
+  task automatic gap_flag_sequence();
+    int marker_edge;
+    int take_edge;
+    int load_edge;
+    int slot_edge;
+    int phase;
+    bit [31:0] data;
+    bit [31:0] expected;
+
+    gap_sequence = "input_gap";
+    $display("input_gap: ID, and STATUS after reset");
+    axi_read(ADDR_ID, data);
+    expected = {16'h5046, 8'h03, 8'(TAPS)};
+    $display("input_gap: ID %08h", data);
+    if (data !== expected)
+      fail($sformatf("ID %08h, expected %08h (version 0x03)", data, expected));
+    axi_read(ADDR_STATUS, data, 1'b0);
+    expect_gap("after reset, with in_valid low since", data, 1'b0);
+
+    $display("input_gap: frames, markers and empty slots while ingest is disabled");
+    sweep_feed();
+    mark_frame_at(cycle + 5);
+    for (int index = 0; index < 6; index++)
+      empty_slot_at(cycle + 8 + 5 * index);
+    sweep_wait_until(cycle + 60);
+    read_gap("with ingest disabled", 1'b0);
+
+    $display("input_gap: empty slots before the first marker");
+    stage_sweep_coefs(1'b0);
+    phase = rand_range(0, 7);
+    take_edge = planned_take_edge(30);
+    empty_slot_at(take_edge);
+    for (int index = 1; index < 6; index++)
+      empty_slot_at(take_edge + 3 * index - 1);
+    write_taken_at(take_edge, write_request(ADDR_CONTROL, control_word(1'b1, phase, 8'hFF)));
+    sweep_wait_until(take_edge + 30);
+    read_gap("before the first marker", 1'b0);
+
+    // Slot m - 1 is judged unlocked and slot m + 1 locked, and the latter sets the flag on m + 9
+    $display("input_gap: empty slots on either side of the marker that locks");
+    sweep_feed();
+    marker_edge = cycle + 30;
+    mark_frame_at(marker_edge);
+    empty_slot_at(marker_edge - 3);
+    empty_slot_at(marker_edge - 1);
+    empty_slot_at(marker_edge + 1);
+    load_edge = cfg_edge_from(marker_edge + 8);
+    read_status_loaded_at(load_edge, data);
+    expect_gap($sformatf("in a read loaded %0d edges after the marker", load_edge - marker_edge), data, 1'b0);
+    gap_locked = 1'b1;
+    sweep_wait_until(marker_edge + 30);
+    read_gap("after the slot that follows the marker", 1'b1);
+    clear_gap();
+
+    // The flag is set on the eighth edge after its slot, so a read loaded
+    // nine or more edges after the slot sees it
+    $display("input_gap: reads against a single empty slot");
+    for (int distance = 6; distance <= 11; distance++) begin
+      sweep_feed();
+      load_edge = cfg_edge_from(cycle + 30) + 4;
+      slot_edge = load_edge - distance;
+      empty_slot_at(slot_edge);
+      read_status_loaded_at(load_edge, data);
+      expect_gap($sformatf("in a read loaded %0d edges after the empty slot at edge %0d", distance, slot_edge),
+                 data, distance >= GAP_FLAG_EDGES + 1);
+      sweep_wait_until(slot_edge + 20);
+      clear_gap();
+    end
+
+    // A clear taken on the set edge leaves the flag set, one taken an edge
+    // later clears it. An earlier slot sets the flag before every clear.
+    $display("input_gap: clears against a single empty slot");
+    for (int distance = 6; distance <= 11; distance++) begin
+      sweep_feed();
+      take_edge = planned_take_edge(40);
+      empty_slot_at(take_edge - 30);
+      slot_edge = take_edge - distance;
+      empty_slot_at(slot_edge);
+      write_taken_at(take_edge, write_request(ADDR_STATUS, GAP_CLEAR, 4'b0100));
+      sweep_wait_until(take_edge + 20);
+      read_gap($sformatf("after a clear taken %0d edges after the empty slot at edge %0d", distance, slot_edge),
+               distance <= GAP_FLAG_EDGES);
+      if (distance <= GAP_FLAG_EDGES)
+        clear_gap();
+    end
+
+    $display("input_gap: STATUS writes that leave the flag");
+    sweep_feed();
+    empty_slot_at(cycle + 10);
+    sweep_wait_until(cycle + 30);
+    read_gap("after an empty slot", 1'b1);
+    sweep_feed();
+    axi_write(ADDR_STATUS, GAP_CLEAR, 4'b1011);
+    read_gap("after bit 17 with s_axi_wstrb[2] low", 1'b1);
+    sweep_feed();
+    axi_write(ADDR_STATUS, ~GAP_CLEAR, 4'b1111);
+    read_gap("after every bit but 17", 1'b1);
+    sweep_feed();
+    axi_write(ADDR_STATUS, 32'hFFFF_FFFF, 4'b0000);
+    read_gap("after a write with no strobe", 1'b1);
+    clear_gap();
+
+    $display("input_gap: an apply that keeps ingest on, empty slot on its first frame");
+    phase = (phase + 3) % 8;
+    take_edge = planned_take_edge(30);
+    empty_slot_at(take_edge);
+    write_taken_at(take_edge, write_request(ADDR_CONTROL, control_word(1'b1, phase, 8'hFF)));
+    sweep_wait_until(take_edge + 20);
+    read_gap("after an empty first frame of a phase change", 1'b1);
+    clear_gap();
+
+    $display("input_gap: an apply that turns ingest off, empty slot on the last frame before it");
+    take_edge = planned_take_edge(30);
+    empty_slot_at(take_edge - 1);
+    write_taken_at(take_edge, write_request(ADDR_CONTROL, control_word(1'b0, phase, 8'hFF)));
+    gap_locked = 1'b0;
+    sweep_wait_until(take_edge + 20);
+    read_gap("after an empty last frame before ingest off", 1'b1);
+    clear_gap();
+
+    $display("input_gap: an apply that turns ingest on, and locks again");
+    apply_and_lock();
+    sweep_wait_until(cycle + 20);
+    read_gap("after a new lock", 1'b0);
+
+    $display("input_gap: an apply that turns ingest off, empty slots from its first frame on");
+    take_edge = planned_take_edge(30);
+    for (int index = 0; index < 4; index++)
+      empty_slot_at(take_edge + 2 * index);
+    write_taken_at(take_edge, write_request(ADDR_CONTROL, control_word(1'b0, phase, 8'hFF)));
+    gap_locked = 1'b0;
+    sweep_wait_until(take_edge + 30);
+    read_gap("after empty slots from the first frame with ingest off", 1'b0);
+
+    $display("input_gap: an apply that turns ingest on, empty slots from its first frame to the marker");
+    take_edge = planned_take_edge(30);
+    for (int index = 0; index < 6; index++)
+      empty_slot_at(take_edge + 3 * index);
+    write_taken_at(take_edge, write_request(ADDR_CONTROL, control_word(1'b1, phase, 8'hFF)));
+    sweep_wait_until(take_edge + 30);
+    read_gap("after empty slots behind an unlock by apply", 1'b0);
+    lock_stream(marker_edge);
+    empty_slot_at(cycle + 40);
+    sweep_wait_until(cycle + 60);
+    read_gap("after an empty slot in the new sequence", 1'b1);
+    clear_gap();
+
+    // Let the last sequence send whole blocks
+    sweep_wait_until(marker_edge + BLOCK_SAMPLES + READY_TO_START + BLOCK_CYCLES + 4);
+  endtask
+
+  // Both flags are set, then a clear of bits 16 and 17 meets a reset P + offset
+  // edges after it is presented on P. The core takes it on P + 5.
+  task automatic gap_reset_case(int reset_kind, int offset, int number, int total);
+    bit core;
+    bit cfg;
+    bit in_force;
+    bit expected;
+    int marker_edge;
+    int present_edge;
+    int release_edge;
+    int id;
+    bit [31:0] data;
+    bit [31:0] count_before;
+    bit [31:0] count;
+    string reset_name;
+
+    core = reset_kind != 1;
+    cfg = reset_kind != 0;
+    reset_name = reset_kind == 0 ? "core_rst_n" : reset_kind == 1 ? "cfg_rst_n" : "both resets";
+    in_force = !core && offset >= 5;
+    expected = !core && !in_force;
+
+    if (!gap_locked)
+      apply_and_lock();
+    sweep_feed();
+    marker_edge = cycle + 10;
+    mark_frame_at(marker_edge);
+    mark_frame_at(marker_edge + 37);
+    empty_slot_at(marker_edge + 50);
+    sweep_wait_until(marker_edge + 80);
+    sweep_read(ADDR_STATUS, 1'b0, data);
+    if (data[STATUS_GAP] !== 1'b1 || data[STATUS_REALIGN] !== 1'b1)
+      fail($sformatf("STATUS %08h before the swept clear, expected the realignment and input gap flags", data));
+    sweep_read(ADDR_REALIGN, 1'b0, count_before);
+    if (count_before == 32'h0)
+      fail("REALIGN_COUNT is zero before the swept clear");
+
+    present_on_cfg_edge(cfg_edge_from(cycle + 2), write_request(ADDR_STATUS, GAP_AND_REALIGN_CLEAR, 4'b0100), id);
+    present_edge = cycle;
+    wait_cycles(offset);
+    pulse_reset(core, cfg, 4);
+    release_edge = cycle;
+
+    if (cfg)
+      stage_sweep_coefs(1'b1);
+    else begin
+      read_in_first_cycle(ADDR_STATUS, data);
+      expect_gap("in the first read after core_rst_n", data, 1'b0);
+    end
+
+    wait_request(id);
+    if (cfg && !request_aborted[id])
+      fail("swept clear survived a cfg reset");
+    if (!cfg && (request_aborted[id] || !request_done[id]))
+      fail("swept clear did not complete across a core reset");
+    if (core)
+      gap_locked = 1'b0;
+
+    sweep_wait_until(release_edge + 44);
+    sweep_read(ADDR_STATUS, 1'b0, data);
+    sweep_read(ADDR_REALIGN, 1'b0, count);
+    $display("gap_resets: case %0d of %0d: clear, %s %s (cycle %0d): %s, STATUS %08h, REALIGN_COUNT %0d from %0d",
+             number, total, reset_name, sweep_cycle_name(offset), offset,
+             in_force ? "in force" : core ? "cleared by the core reset" : "not taken", data, count, count_before);
+    if (data[STATUS_GAP] !== expected || data[STATUS_REALIGN] !== expected)
+      fail($sformatf("STATUS %08h after %s in cycle %0d of a clear of bits 16 and 17: expected input gap and realignment flags %b",
+                     data, reset_name, offset, expected));
+    if (count !== (expected ? count_before : 32'h0))
+      fail($sformatf("REALIGN_COUNT after %s in cycle %0d of the clear: expected %0d, seen %0d", reset_name,
+                     offset, expected ? count_before : 32'h0, count));
+  endtask
+
+  // Each reset alone in mid-traffic, and a clear met by each reset in each
+  // cycle from its write to two cycles after the core takes it
+  task automatic gap_reset_sequence();
+    int marker_edge;
+    int release_edge;
+    int number;
+    int total;
+    bit [31:0] data;
+
+    gap_sequence = "gap_resets";
+    stage_sweep_coefs(1'b0);
+    apply_and_lock();
+
+    $display("gap_resets: cfg_rst_n alone in mid-traffic, the flag set before it");
+    sweep_feed();
+    empty_slot_at(cycle + 10);
+    sweep_wait_until(cycle + 30);
+    read_gap("before cfg_rst_n", 1'b1);
+    pulse_reset(1'b0, 1'b1, 4);
+    read_in_first_cycle(ADDR_STATUS, data);
+    expect_gap("in the first read after cfg_rst_n", data, 1'b1);
+    stage_sweep_coefs(1'b0);
+    clear_gap();
+
+    $display("gap_resets: cfg_rst_n alone in mid-traffic, an empty slot while it is low");
+    sweep_feed();
+    empty_slot_at(cycle + 3);
+    pulse_reset(1'b0, 1'b1, 4);
+    stage_sweep_coefs(1'b1);
+    sweep_wait_until(cycle + 20);
+    read_gap("after an empty slot during cfg_rst_n", 1'b1);
+    clear_gap();
+
+    $display("gap_resets: core_rst_n alone in mid-traffic, the flag set before it");
+    sweep_feed();
+    empty_slot_at(cycle + 10);
+    sweep_wait_until(cycle + 30);
+    read_gap("before core_rst_n", 1'b1);
+    sweep_feed();
+    empty_slot_at(cycle + 2);
+    empty_slot_at(cycle + 6);
+    pulse_reset(1'b1, 1'b0, 4);
+    release_edge = cycle;
+    gap_locked = 1'b0;
+    read_in_first_cycle(ADDR_STATUS, data);
+    expect_gap("in the first read after core_rst_n", data, 1'b0);
+    sweep_feed();
+    for (int index = 0; index < 4; index++)
+      empty_slot_at(cycle + 5 + 3 * index);
+    sweep_wait_until(release_edge + 44);
+    read_gap("after core_rst_n and empty slots with the core copies cleared", 1'b0);
+    apply_and_lock();
+    empty_slot_at(cycle + 20);
+    sweep_wait_until(cycle + 40);
+    read_gap("after an empty slot in a sequence locked after core_rst_n", 1'b1);
+
+    $display("gap_resets: both resets in mid-traffic");
+    pulse_reset(1'b1, 1'b1, 4);
+    release_edge = cycle;
+    gap_locked = 1'b0;
+    stage_sweep_coefs(1'b1);
+    sweep_wait_until(release_edge + 44);
+    read_gap("after both resets", 1'b0);
+
+    total = 3 * GAP_RESET_OFFSETS;
+    number = 0;
+    for (int offset = 0; offset < GAP_RESET_OFFSETS; offset++)
+      for (int reset_kind = 0; reset_kind < 3; reset_kind++) begin
+        number++;
+        gap_reset_case(reset_kind, offset, number, total);
+      end
+
+    if (!gap_locked)
+      apply_and_lock();
+    marker_edge = cycle;
+    sweep_wait_until(marker_edge + BLOCK_SAMPLES + READY_TO_START + BLOCK_CYCLES + 4);
+  endtask
+
+  // Run both sequences on one set of taps. The reset sequence starts from the
+  // stream that the flag sequence leaves locked, so its first apply keeps
+  // ingest on. Each sequence ends with whole blocks.
+  task automatic test_input_gap();
+    choose_sweep_taps();
+    $display("input_gap: one tap per branch (taps %0d %0d %0d %0d %0d %0d %0d %0d)", sweep_tap[0], sweep_tap[1],
+             sweep_tap[2], sweep_tap[3], sweep_tap[4], sweep_tap[5], sweep_tap[6], sweep_tap[7]);
+    gap_flag_sequence();
+    gap_reset_sequence();
+    expect_blocks = 2;
+    expect_lane_blocks = 2;
+  endtask
