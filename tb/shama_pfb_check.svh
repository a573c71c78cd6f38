// Shama-PFB testbench checks against the reference model

  // Register file as the cfg side stages it
  bit [31:0] shadow_control;
  int        shadow_coef[COEF_COUNT];

  // Reads of status registers waiting for the model to run ahead
  int        deferred_reads[$];

  // Values of tagged reads, for the sweep
  bit [31:0] tagged_read[int];

  function automatic bit near_core_reset(int edge_index);
    for (int index = edge_index - 40; index <= edge_index + 20; index++)
      if (index >= 0 && index < core_reset_low.size() && core_reset_low[index])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit cfg_reset_between(int first, int last);
    for (int index = first; index <= last; index++)
      if (index >= 0 && index < cfg_reset_low.size() && cfg_reset_low[index])
        return 1'b1;
    return 1'b0;
  endfunction

  // COEF slot of an address, or -1
  function automatic int coef_slot(bit [11:0] addr);
    int word;
    word = int'(addr[11:2]) - int'(ADDR_COEF[11:2]);
    return (word >= 0 && word < COEF_SLOTS) ? word : -1;
  endfunction

  function automatic string register_name(bit [11:0] addr);
    case (addr[11:2])
      ADDR_ID[11:2]:      return "ID";
      ADDR_CONTROL[11:2]: return "CONTROL";
      ADDR_STATUS[11:2]:  return "STATUS";
      ADDR_REALIGN[11:2]: return "REALIGN_COUNT";
      ADDR_BLOCKS[11:2]:  return "BLOCK_COUNT";
      ADDR_ACTIVE[11:2]:  return "ACTIVE";
      default:
        if (coef_slot(addr) >= 0)
          return $sformatf("COEF[%0d]", coef_slot(addr));
        else
          return $sformatf("unmapped %03h", addr);
    endcase
  endfunction

  function automatic bit is_status_register(bit [11:0] addr);
    return addr[11:2] == ADDR_STATUS[11:2] || addr[11:2] == ADDR_REALIGN[11:2] ||
           addr[11:2] == ADDR_BLOCKS[11:2];
  endfunction

  // Value of a cfg-side register or ACTIVE as the read loaded at edge_index sees it
  function automatic bit [31:0] cfg_register(pfb_model model, bit [11:0] addr);
    int index;
    if (addr[11:2] == ADDR_ID[11:2])
      return ID_VALUE;
    if (addr[11:2] == ADDR_CONTROL[11:2])
      return shadow_control & CONTROL_MASK;
    if (addr[11:2] == ADDR_ACTIVE[11:2])
      return model.active_register();
    index = coef_slot(addr);
    if (index >= 0 && index < COEF_COUNT)
      return 32'(sign_extend9(shadow_coef[index]));
    return 32'h0;
  endfunction

  function automatic void check_cfg_read(pfb_model model, read_record_t record);
    bit [31:0] expected;
    if (is_status_register(record.addr))
      return;
    if (record.addr[11:2] == ADDR_ACTIVE[11:2] && near_core_reset(record.loaded))
      return;
    expected = cfg_register(model, record.addr);
    reads_checked++;
    if (record.data !== expected)
      fail($sformatf("read of %s loaded at edge %0d: expected %08h, seen %08h",
                     register_name(record.addr), record.loaded, expected, record.data));
  endfunction

  // Status fields are compared where every event latency in the range agrees
  function automatic void check_status_read(pfb_model model, read_record_t record);
    bit [31:0] status;
    bit [15:0] realign;
    bit [31:0] blocks;
    bit [31:0] first_status;
    bit [15:0] first_realign;
    bit [31:0] first_blocks;
    bit [31:0] status_known;
    bit realign_known;
    bit blocks_known;
    bit [31:0] expected;
    bit [31:0] known;
    int at_edge;

    at_edge = record.loaded - 1;
    status_known = 32'h8001_FFFF;
    realign_known = 1'b1;
    blocks_known = 1'b1;
    for (int delay = EVENT_DELAY_LOW; delay <= EVENT_DELAY_HIGH; delay++) begin
      model.status_at(at_edge, delay, status, realign, blocks);
      if (delay == EVENT_DELAY_LOW) begin
        first_status = status;
        first_realign = realign;
        first_blocks = blocks;
      end
      status_known &= ~(status ^ first_status);
      if (realign != first_realign)
        realign_known = 1'b0;
      if (blocks != first_blocks)
        blocks_known = 1'b0;
    end
    if (near_core_reset(record.loaded)) begin
      status_known = 32'h0;
      realign_known = 1'b0;
      blocks_known = 1'b0;
    end

    case (record.addr[11:2])
      ADDR_STATUS[11:2]: begin
        expected = first_status;
        known = status_known | 32'h7FFE_0000;
      end
      ADDR_REALIGN[11:2]: begin
        expected = {16'h0, first_realign};
        known = realign_known ? 32'hFFFF_FFFF : 32'hFFFF_0000;
      end
      default: begin
        expected = first_blocks;
        known = blocks_known ? 32'hFFFF_FFFF : 32'h0;
      end
    endcase

    if (record.tag != 0)
      tagged_read[record.tag] = record.data;
    if (known != 32'hFFFF_FFFF) begin
      reads_partial++;
      if (record.exact)
        fail($sformatf("read of %s loaded at edge %0d is too close to a status event to decide (bits %08h)",
                       register_name(record.addr), record.loaded, known));
    end else
      reads_checked++;
    if (((record.data ^ expected) & known) != 32'h0)
      fail($sformatf("read of %s loaded at edge %0d: expected %08h, seen %08h (compared bits %08h)",
                     register_name(record.addr), record.loaded, expected, record.data, known));
  endfunction

  // Register write as the cfg side performs it
  function automatic void perform_write(write_record_t record, output bit apply,
                                        output bit clear, output bit [16:0] clear_bits);
    bit [31:0] mask;
    int index;
    mask = {{8{record.strb[3]}}, {8{record.strb[2]}}, {8{record.strb[1]}}, {8{record.strb[0]}}};
    apply = 1'b0;
    clear = 1'b0;
    clear_bits = '0;
    if (record.addr[11:2] == ADDR_CONTROL[11:2]) begin
      shadow_control = (shadow_control & ~mask) | (record.data & mask);
      shadow_control &= CONTROL_MASK;
      apply = record.strb[3] && record.data[31];
    end else if (record.addr[11:2] == ADDR_STATUS[11:2]) begin
      clear_bits = 17'(record.data & mask);
      clear = clear_bits != '0;
    end else if (coef_slot(record.addr) >= 0 && coef_slot(record.addr) < COEF_COUNT) begin
      index = coef_slot(record.addr);
      if (record.strb[0])
        shadow_coef[index] = (shadow_coef[index] & 32'h100) | int'(record.data[7:0]);
      if (record.strb[1])
        shadow_coef[index] = (shadow_coef[index] & 32'h0FF) | (int'(record.data[8]) << 8);
    end
  endfunction

  // Replay the run through the model and compare every cycle
  function automatic void check_run();
    pfb_model model;
    pfb_block block;
    pfb_block pending[$];
    int pending_start[$];
    pfb_block active;
    int active_start;
    bit [7:0] active_lanes;
    int last_edge;
    int write_index;
    int read_index;
    bit do_apply;
    bit do_clear;
    bit [16:0] bits;
    int lane_change_edges[$];
    int block_start_edges[$];
    bit [7:0] expected_valid;
    bit [7:0] expected_sob;
    bit [511:0] expected_data;
    int offset;
    int mismatches;
    int marker_timing;
    int first_frame;
    int last_ready;
    int frames;
    int check_from;
    string where;

    model = new();
    last_edge = seen_valid.size() - 1;
    if (frame_valid.size() - 1 < last_edge)
      last_edge = frame_valid.size() - 1;
    write_index = 0;
    read_index = 0;
    active = null;
    mismatches = 0;
    marker_timing = 0;
    first_frame = -1;
    last_ready = -1;
    check_from = 8;
    shadow_control = 32'h0;
    for (int index = 0; index < COEF_COUNT; index++)
      shadow_coef[index] = 0;

    for (int e = 1; e <= last_edge; e++) begin
      // Resets asserted in the cycle before this edge, which drop the
      // requests that the core has not taken yet
      if (core_reset_low[e - 1]) begin
        model.reset(e);
        pending.delete();
        pending_start.delete();
        active = null;
      end
      if (cfg_reset_low[e - 1]) begin
        shadow_control = 32'h0;
        for (int index = 0; index < COEF_COUNT; index++)
          shadow_coef[index] = 0;
        model.cfg_reset();
      end

      // Reads loaded at this edge see the registers before it
      while (read_index < read_log.size() && read_log[read_index].loaded <= e) begin
        if (read_log[read_index].loaded == e) begin
          check_cfg_read(model, read_log[read_index]);
          if (is_status_register(read_log[read_index].addr))
            deferred_reads.push_back(read_index);
        end
        read_index++;
      end

      // Writes performed at this edge
      while (write_index < write_log.size() && write_log[write_index].performed <= e) begin
        if (write_log[write_index].performed == e &&
            !cfg_reset_between(write_log[write_index].handshake, e - 1)) begin
          perform_write(write_log[write_index], do_apply, do_clear, bits);
          if (do_apply)
            model.request_apply(e, shadow_coef, shadow_control);
          if (do_clear)
            model.request_clear(e, bits);
        end
        write_index++;
      end

      // The core is held for two edges after release and then takes only a
      // request that rises after that, so one due up to the third edge is lost
      if (e >= 4 && (core_reset_low[e - 2] || core_reset_low[e - 3] || core_reset_low[e - 4]))
        model.drop_requests();

      // Applies and clears that the core takes at this edge
      if (model.take_requests(e))
        lane_change_edges.push_back(e);

      // Frame captured at this edge
      model.frame(e, frame_valid[e], frame_mark[e], frame_data[e]);
      while (model.ready.size() > 0) begin
        block = model.ready.pop_front();
        pending.push_back(block);
        pending_start.push_back(block.ready_edge + READY_TO_START);
      end

      // Block launched at this edge
      if (pending.size() > 0 && pending_start[0] == e) begin
        if (active != null)
          fail($sformatf("model blocks overlap at edge %0d", e));
        active = pending.pop_front();
        void'(pending_start.pop_front());
        active_start = e;
        active_lanes = model.lanes;
        model.block_started(e);
        block_start_edges.push_back(e);

        // First block of a sequence with frames back to back from the marker
        if (active.number == 0 && active.ready_edge - active.sequence_start == BLOCK_SAMPLES - 1) begin
          if (e - active.sequence_start != 271)
            fail($sformatf("model block start %0d edges after its marker", e - active.sequence_start));
          if (active_lanes != 8'h00 && seen_sob[active.sequence_start + 271] != active_lanes)
            fail($sformatf("out_sob %02h at 271 edges after the marker at edge %0d, expected %02h",
                           seen_sob[active.sequence_start + 271], active.sequence_start, active_lanes));
          marker_timing++;
        end
      end

      // Status reads whose latency window the model has passed
      while (deferred_reads.size() > 0 &&
             read_log[deferred_reads[0]].loaded - 1 - EVENT_DELAY_LOW < e) begin
        check_status_read(model, read_log[deferred_reads[0]]);
        void'(deferred_reads.pop_front());
      end

      // Expected lanes in the cycle after this edge
      expected_valid = 8'h00;
      expected_sob = 8'h00;
      expected_data = '0;
      where = "";
      if (active != null) begin
        offset = e - active_start;
        where = $sformatf(" (block %0d of the sequence from edge %0d, cycle %0d of the block)",
                          active.number, active.sequence_start, offset);
        for (int lane = 0; lane < 8; lane++)
          if (active_lanes[lane]) begin
            expected_valid[lane] = 1'b1;
            expected_sob[lane] = offset == 0;
            expected_data[64 * lane +: 64] = {active.samples[lane][2 * offset + 1],
                                              active.samples[lane][2 * offset]};
          end
        if (offset == BLOCK_CYCLES - 1) begin
          blocks_checked++;
          for (int lane = 0; lane < 8; lane++)
            if (active_lanes[lane])
              lane_blocks_checked[lane]++;
          if (first_frame < 0)
            first_frame = active.first_frame_edge;
          last_ready = active.ready_edge;
          if (test_name == "tone")
            check_tone(active);
          active = null;
        end
      end

      if (e >= check_from) begin
        for (int lane = 0; lane < 8; lane++) begin
          if (seen_valid[e][lane] !== expected_valid[lane] || seen_sob[e][lane] !== expected_sob[lane] ||
              seen_data[e][64 * lane +: 64] !== expected_data[64 * lane +: 64]) begin
            mismatches++;
            if (mismatches <= 12)
              fail($sformatf("lane %0d in the cycle after edge %0d: expected valid %b sob %b data %016h, seen valid %b sob %b data %016h%s",
                             lane, e, expected_valid[lane], expected_sob[lane],
                             expected_data[64 * lane +: 64], seen_valid[e][lane], seen_sob[e][lane],
                             seen_data[e][64 * lane +: 64], where));
            else
              errors++;
          end else if (expected_valid[lane])
            samples_checked += 2;
        end
      end
    end

    // Reads still waiting at the end
    while (deferred_reads.size() > 0) begin
      check_status_read(model, read_log[deferred_reads[0]]);
      void'(deferred_reads.pop_front());
    end
    if (read_index < read_log.size() || write_index < write_log.size())
      fail("AXI records beyond the last cycle");

    // Lane enables must not change next to a block start
    foreach (lane_change_edges[change])
      foreach (block_start_edges[start])
        if (lane_change_edges[change] >= block_start_edges[start] - 8 &&
            lane_change_edges[change] <= block_start_edges[start] + 1)
          fail($sformatf("lane enables changed at edge %0d, next to the block start at %0d",
                         lane_change_edges[change], block_start_edges[start]));

    if (mismatches > 0)
      $display("%0d lane cycles differ from the model", mismatches);
    $display("checked %0d blocks (%0d %0d %0d %0d %0d %0d %0d %0d on lanes 0 to 7), %0d samples",
             blocks_checked, lane_blocks_checked[0], lane_blocks_checked[1], lane_blocks_checked[2],
             lane_blocks_checked[3], lane_blocks_checked[4], lane_blocks_checked[5],
             lane_blocks_checked[6], lane_blocks_checked[7], samples_checked);
    $display("checked %0d register reads in full, %0d in part; %0d sequence starts at 271 edges",
             reads_checked, reads_partial, marker_timing);
    $display("model: %0d stream frames, %0d blocks, %0d realignments, flags seen %05h",
             model.stream_frames, model.ready_total, model.realign_total, model.flags_seen);
    $display("model: %0d applies and clears taken, %0d dropped by a reset", model.requests_taken,
             model.requests_dropped);

    // Counts the run must reach
    if (blocks_checked < expect_blocks)
      fail($sformatf("%0d blocks checked, the run needs %0d", blocks_checked, expect_blocks));
    for (int lane = 0; lane < 8; lane++)
      if (lane_blocks_checked[lane] < expect_lane_blocks)
        fail($sformatf("lane %0d: %0d blocks checked, the run needs %0d", lane,
                       lane_blocks_checked[lane], expect_lane_blocks));
    if (marker_timing < expect_marker_timing)
      fail($sformatf("%0d sequence starts timed, the run needs %0d", marker_timing,
                     expect_marker_timing));

    // Throughput over whole blocks
    if (test_name == "workload") begin
      frames = 0;
      for (int e = first_frame; e <= last_ready && e > 0; e++)
        frames += frame_valid[e];
      if (last_ready > first_frame && first_frame > 0) begin
        $display("FIGURE frames_per_cycle %0.3f", real'(frames) / real'(last_ready - first_frame + 1));
        if (frames != last_ready - first_frame + 1)
          fail("frames were not taken one a cycle");
      end else
        fail("no whole blocks for the throughput figure");
    end

    if (test_name == "saturation")
      check_sweep(model);
  endfunction

  // Lane k alone carries a tone at +k x 1.1 GHz
  function automatic void check_tone(pfb_block block);
    int segment;
    int peak;
    int magnitude;
    segment = -1;
    foreach (tone_start[index])
      if (block.first_frame_edge >= tone_start[index] && block.ready_edge <= tone_end[index])
        segment = index;
    if (segment < 0)
      return;
    for (int lane = 0; lane < 8; lane++) begin
      peak = 0;
      for (int index = 0; index < BLOCK_SAMPLES; index++) begin
        magnitude = int'($signed(block.samples[lane][index][15:0]));
        if (magnitude < 0)
          magnitude = -magnitude;
        if (magnitude > peak)
          peak = magnitude;
        magnitude = int'($signed(block.samples[lane][index][31:16]));
        if (magnitude < 0)
          magnitude = -magnitude;
        if (magnitude > peak)
          peak = magnitude;
      end
      if (lane == tone_index[segment] && peak < 4000)
        fail($sformatf("tone %0d: lane %0d peak %0d, expected the tone", tone_index[segment], lane, peak));
      if (lane != tone_index[segment] && peak > 4)
        fail($sformatf("tone %0d: lane %0d peak %0d, expected nothing", tone_index[segment], lane, peak));
    end
    $display("tone %0d on lane %0d alone", tone_index[segment], tone_index[segment]);
  endfunction

  // Each flag survives a clear taken up to its latency after the clipped
  // frame, and a read loaded more than its latency after the frame sees it
  function automatic void check_sweep(pfb_model model);
    int flag_bits[3];
    string flag_names[3];
    int clear_latency;
    int read_latency;
    bit value;
    bit clear_steps;
    bit read_steps;
    int clear_trials;
    int read_trials;
    flag_bits = '{sweep_branch, 8 + sweep_subcarrier, STATUS_REALIGN};
    flag_names = '{"branch saturation", "subcarrier saturation", "realignment"};
    if (model.flags_seen[15:8] != 8'hAA || model.flags_seen[7:0] != 8'hFF)
      fail($sformatf("saturation run set flags %05h in the model, expected every branch and the odd subcarriers",
                     model.flags_seen));
    foreach (flag_bits[flag]) begin
      clear_latency = -100;
      read_latency = -100;
      clear_steps = 1'b1;
      read_steps = 1'b1;
      clear_trials = 0;
      read_trials = 0;
      foreach (sweep_offset[trial]) begin
        if (!tagged_read.exists(trial)) begin
          fail($sformatf("sweep trial %0d has no read", trial));
          continue;
        end
        value = tagged_read[trial][flag_bits[flag]];
        if (trial < READ_SWEEP) begin
          // Set up to the latency, clear after it
          clear_trials++;
          if (value && clear_latency != sweep_offset[trial] - 1 && clear_latency != -100)
            clear_steps = 1'b0;
          if (!value && clear_latency == -100 && sweep_offset[trial] < 0)
            clear_steps = 1'b0;
          if (value)
            clear_latency = sweep_offset[trial];
        end else begin
          // Clear up to the latency, set after it
          read_trials++;
          if (!value && read_latency != -100)
            read_steps = 1'b0;
          if (value && read_latency == -100)
            read_latency = sweep_offset[trial] - 1;
        end
      end
      if (clear_trials == 0 || read_trials == 0)
        fail("sweep trials missing");
      else if (!clear_steps || clear_latency < 0 || clear_latency >= 18)
        fail($sformatf("%s: the clear sweep gives no single latency (last set at offset %0d)",
                       flag_names[flag], clear_latency));
      else if (!read_steps || read_latency < 0 || read_latency >= 20)
        fail($sformatf("%s: the read sweep gives no single latency (%0d)", flag_names[flag],
                       read_latency));
      else if (clear_latency != read_latency)
        fail($sformatf("%s: reads see it %0d edges after its frame, but a clear %0d edges after removes it",
                       flag_names[flag], read_latency, clear_latency + 1));
      else
        $display("%s reaches STATUS %0d edges after its frame, and a clear on that edge leaves it set",
                 flag_names[flag], read_latency);
    end
  endfunction
