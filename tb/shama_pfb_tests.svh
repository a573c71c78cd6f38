// Shama-PFB testbench runs

  // Tone segments of the tone run
  int tone_start[$];
  int tone_end[$];
  int tone_index[$];

  // Flag sweep trials of the saturation run, clears below READ_SWEEP
  localparam int READ_SWEEP = 1000;
  int sweep_offset[int];
  int sweep_branch;
  int sweep_subcarrier;

  // Counts that each run must reach
  int expect_blocks;
  int expect_lane_blocks;
  int expect_marker_timing;

  // Sample k of a tone at +k x 1.1 GHz, amplitude 99
  function automatic bit [15:0] tone_sample(int k, int n);
    int cosine[8];
    int sine[8];
    int angle;
    bit [7:0] re_bits;
    bit [7:0] im_bits;
    cosine = '{99, 70, 0, -70, -99, -70, 0, 70};
    sine = '{0, 70, 99, 70, 0, -70, -99, -70};
    angle = (k * n) % 8;
    re_bits = 8'(cosine[angle]);
    im_bits = 8'(sine[angle]);
    return {im_bits, re_bits};
  endfunction

  function automatic bit [127:0] tone_frame(int k, int t);
    bit [127:0] data;
    for (int i = 0; i < 8; i++)
      data[16 * i +: 16] = tone_sample(k, 8 * t + i);
    return data;
  endfunction

  // Frame of extreme samples
  function automatic bit [127:0] extreme_frame();
    bit [127:0] data;
    for (int byte_index = 0; byte_index < 16; byte_index++)
      case (rand32() % 4)
        0: data[8 * byte_index +: 8] = 8'h80;
        1: data[8 * byte_index +: 8] = 8'h7F;
        2: data[8 * byte_index +: 8] = 8'h81;
        default: data[8 * byte_index +: 8] = 8'(rand32());
      endcase
    return data;
  endfunction

  // Start a sequence on a stream of back-to-back random frames
  task automatic start_stream(int count, output int marker_edge);
    marker_edge = next_push_edge();
    push_random_frames(count, 1'b1);
  endtask

  // Keep frames flowing while the AXI side works
  task automatic keep_streaming(int minimum);
    if (frame_queue.size() < minimum)
      push_random_frames(minimum - frame_queue.size());
  endtask

  // Wait until the stream is idle and no status event is near
  task automatic quiet();
    wait_frames();
    wait_axi_idle();
    wait_cycles(READY_TO_START + EVENT_DELAY_HIGH + 8);
  endtask

  // Exact reads keep events out of the window on both sides
  task automatic read_quiet(bit [11:0] addr);
    bit [31:0] data;
    quiet();
    axi_read(addr, data);
    wait_cycles(4 - EVENT_DELAY_LOW);
  endtask

  task automatic read_status_set();
    quiet();
    for (int index = 0; index < 3; index++) begin
      int id;
      id = submit(read_request(index == 0 ? ADDR_STATUS : index == 1 ? ADDR_REALIGN : ADDR_BLOCKS));
      wait_request(id);
    end
    wait_cycles(4 - EVENT_DELAY_LOW);
  endtask

  // Workload: back-to-back frames on every lane
  task automatic test_workload();
    int coefs[COEF_COUNT];
    int phase;
    int marker_edge;
    random_coefs(coefs);
    phase = rand_range(0, 7);
    $display("workload: random coefficients, phase %0d, every lane", phase);
    configure(coefs, 1'b1, phase, 8'hFF);
    start_stream(BLOCK_SAMPLES + 7 * HOP_SAMPLES + 8, marker_edge);
    $display("workload: marker at edge %0d, %0d frames back to back", marker_edge, frame_queue.size());
    wait_frames();
    expect_blocks = 8;
    expect_lane_blocks = 8;
    expect_marker_timing = 1;
  endtask

  // Gaps in in_valid at every commutator phase
  task automatic test_gaps();
    int coefs[COEF_COUNT];
    int edge_index;
    int stream;
    int spacing;
    random_coefs(coefs);
    configure(coefs, 1'b1, 0, 8'hFF);
    push_frame(1'b1, 1'b1, random_frame());
    for (int phase = 0; phase < 8; phase++) begin
      if (phase > 0) begin
        while (frame_queue.size() > 40)
          next_cycle();
        apply_control(1'b1, phase, 8'hFF, edge_index);
        $display("gaps: phase %0d from edge %0d", phase, edge_index);
      end
      stream = 0;
      spacing = 1;
      while (stream < 200) begin
        case (phase % 3)
          // Random gaps of 1 to 4 cycles
          0: begin
            if (rand32() % 3 == 0)
              push_gap(rand_range(1, 4));
            push_random_frames(1);
            stream++;
          end
          // Single-cycle gaps after 1 to 9 frames, so gaps fall at every
          // word position and both cfg_clk phases
          1: begin
            push_random_frames(spacing);
            stream += spacing;
            push_gap(1);
            spacing = spacing % 9 + 1;
          end
          // Bursts of single frames between gaps, and a long pause
          default: begin
            push_gap(1);
            push_random_frames(rand_range(1, 3));
            stream += 2;
            if (stream == 100)
              push_gap(40);
          end
        endcase
      end
    end

    // Flush with one more short gap
    push_random_frames(100);
    push_gap(3);
    push_random_frames(300);
    wait_frames();
    expect_blocks = 7;
    expect_lane_blocks = 7;
  endtask

  // Marker placement
  task automatic test_markers();
    int coefs[COEF_COUNT];
    int phase;
    int edge_index;
    random_coefs(coefs);
    phase = rand_range(1, 7);
    configure(coefs, 1'b1, phase, 8'hFF);

    $display("markers: no marker, no sequence");
    push_random_frames(300);
    read_status_set();

    $display("markers: sequence with aligned markers every 192 samples");
    for (int n = 0; n < 700; n++)
      push_frame(1'b1, n % HOP_SAMPLES == 0, random_frame());
    read_status_set();

    $display("markers: word-aligned restart in mid-block");
    push_random_frames(20);
    push_frame(1'b1, 1'b1, random_frame());
    push_random_frames(100);

    $display("markers: mid-word restart");
    push_frame(1'b1, 1'b1, random_frame());
    push_random_frames(300);

    $display("markers: restart while a block is read out");
    push_frame(1'b1, 1'b1, random_frame());
    push_random_frames(BLOCK_SAMPLES - 1 + 40);
    push_frame(1'b1, 1'b1, random_frame());
    push_random_frames(BLOCK_SAMPLES - 1);

    $display("markers: restart on the frame after a block completes");
    push_frame(1'b1, 1'b1, random_frame());
    push_random_frames(BLOCK_SAMPLES - 1);
    push_frame(1'b1, 1'b1, random_frame());

    $display("markers: restart on the last sample of a block");
    push_random_frames(BLOCK_SAMPLES - 2);
    push_frame(1'b1, 1'b1, random_frame());

    $display("markers: back-to-back markers, then a clean sequence");
    for (int index = 0; index < 5; index++)
      push_frame(1'b1, 1'b1, random_frame());
    push_random_frames(BLOCK_SAMPLES + HOP_SAMPLES + 10);
    read_status_set();

    $display("markers: clear the realignment flag");
    axi_write(ADDR_STATUS, 32'h0001_0000, 4'b0100);
    read_status_set();

    $display("markers: markers again after an ingest toggle, none sent");
    apply_control(1'b0, phase, 8'hFF, edge_index);
    apply_control(1'b1, phase, 8'hFF, edge_index);
    push_random_frames(300);
    read_status_set();
    push_frame(1'b1, 1'b1, random_frame());
    push_random_frames(BLOCK_SAMPLES + 20);
    read_status_set();
    expect_blocks = 9;
    expect_lane_blocks = 9;
    expect_marker_timing = 4;
  endtask

  // Commutator phase, changed by apply while streaming
  task automatic test_phase();
    int coefs[COEF_COUNT];
    int order[8];
    int edge_index;
    int marker_edge;
    random_coefs(coefs);
    order = '{0, 1, 2, 3, 4, 5, 6, 7};
    for (int index = 7; index > 0; index--) begin
      int other;
      int swap;
      other = rand_range(0, index);
      swap = order[index];
      order[index] = order[other];
      order[other] = swap;
    end
    configure(coefs, 1'b1, order[0], 8'hFF);
    start_stream(HOP_SAMPLES, marker_edge);
    for (int index = 1; index < 8; index++) begin
      keep_streaming(HOP_SAMPLES);
      while (frame_queue.size() > HOP_SAMPLES - 150)
        next_cycle();
      keep_streaming(HOP_SAMPLES);
      apply_control(1'b1, order[index], 8'hFF, edge_index);
      $display("phase: %0d from edge %0d", order[index], edge_index);
    end

    // Phases applied back to back, a few frames apart
    keep_streaming(200);
    for (int index = 0; index < 4; index++) begin
      apply_control(1'b1, rand_range(0, 7), 8'hFF, edge_index);
      $display("phase: back-to-back apply from edge %0d", edge_index);
    end
    keep_streaming(300);
    wait_frames();

    // First block of a sequence at a nonzero phase
    quiet();
    apply_control(1'b1, 5, 8'hFF, edge_index);
    start_stream(BLOCK_SAMPLES + 8, marker_edge);
    $display("phase: sequence at phase 5 from edge %0d", marker_edge);
    wait_frames();
    expect_blocks = 8;
    expect_lane_blocks = 8;
    expect_marker_timing = 2;
  endtask

  // Apply timing while streaming
  // Eight coefficients that together hold every bit pattern of every Booth digit window
  localparam int BOOTH_COVER[8] = '{0, 137, -222, -85, 84, 118, 220, 254};

  task automatic test_apply();
    int coefs[COEF_COUNT];
    int phase;
    int edge_index;
    int marker_edge;
    bit [7:0] lanes;
    bit [7:0] masks[6];
    random_coefs(coefs);
    phase = rand_range(0, 7);
    configure(coefs, 1'b1, phase, 8'hFF);
    start_stream(BLOCK_SAMPLES + 200, marker_edge);

    // Coefficients staged and applied while streaming
    for (int round = 0; round < 3; round++) begin
      random_coefs(coefs);
      keep_streaming(300);
      write_coefs(coefs);
      keep_streaming(100);
      if (round == 2)
        phase = rand_range(0, 7);
      apply_control(1'b1, phase, 8'hFF, edge_index);
      $display("apply: coefficient set %0d from edge %0d", round + 1, edge_index);
    end

    // Step every coefficient through eight values that hold all 32 patterns of the five Booth
    // digit windows, so a recoding fault in any digit of any tap shows in the lanes
    for (int round = 0; round < 8; round++) begin
      for (int index = 0; index < COEF_COUNT; index++)
        coefs[index] = BOOTH_COVER[(index + round) % 8];
      keep_streaming(200);
      write_coefs(coefs);
      apply_control(1'b1, phase, 8'hFF, edge_index);
      $display("apply: Booth pattern set %0d from edge %0d", round + 1, edge_index);
    end

    // Lane enables applied in mid-block
    wait_frames();
    quiet();
    masks = '{8'h5A, 8'h00, 8'h81, 8'hFF, 8'h3C, 8'h01};
    start_stream(BLOCK_SAMPLES + 6 * HOP_SAMPLES + 8, marker_edge);
    for (int block = 0; block < 6; block++) begin
      while (cycle < marker_edge + 271 + HOP_SAMPLES * block + 50)
        next_cycle();
      lanes = masks[block];
      apply_control(1'b1, phase, lanes, edge_index);
      $display("apply: lanes %02h from edge %0d, in block %0d", lanes, edge_index, block);
    end
    wait_frames();
    quiet();
    apply_control(1'b1, phase, 8'hFF, edge_index);

    // Ingest disabled and enabled again while streaming
    start_stream(BLOCK_SAMPLES + 100, marker_edge);
    while (frame_queue.size() > 60)
      next_cycle();
    apply_control(1'b0, phase, 8'hFF, edge_index);
    $display("apply: ingest off from edge %0d", edge_index);
    push_random_frames(50);
    read_status_set();
    apply_control(1'b1, phase, 8'hFF, edge_index);
    $display("apply: ingest on from edge %0d, frames without a marker", edge_index);
    push_random_frames(300);
    read_status_set();
    start_stream(BLOCK_SAMPLES + 10, marker_edge);
    wait_frames();
    read_status_set();
    expect_blocks = 12;
    expect_lane_blocks = 8;
    expect_marker_timing = 2;
  endtask

  // Four frames of one value. With -256 on the first four taps only the
  // fourth frame reaches the full sum, so it alone clips.
  localparam int RAMP = 4;

  function automatic void push_ramp(bit [127:0] peak);
    for (int index = 0; index < RAMP; index++)
      push_frame(1'b1, 1'b0, peak);
  endfunction

  function automatic void push_flush();
    for (int index = 0; index < TAPS; index++)
      push_frame(1'b1, 1'b0, '0);
  endfunction

  // Frame whose transform clips subcarrier k, for coefficients of -256
  function automatic bit [127:0] subcarrier_peak(int k);
    bit [127:0] data;
    int m;
    int angle;
    int cosine_sign[8];
    int sine_sign[8];
    cosine_sign = '{1, 1, 0, -1, -1, -1, 0, 1};
    sine_sign = '{0, 1, 1, 1, 0, -1, -1, -1};
    m = subcarrier_bin(k);
    data = '0;
    for (int p = 0; p < 8; p++) begin
      angle = (p * m) % 8;
      // Branch p reads sample 7 - p at phase 0, and y = -64 u
      data[16 * (7 - p) +: 8] = 8'(-127 * cosine_sign[angle]);
      data[16 * (7 - p) + 8 +: 8] = 8'(-127 * sine_sign[angle]);
    end
    return data;
  endfunction

  function automatic bit [127:0] branch_peak(int p, bit quadrature);
    bit [127:0] data;
    data = '0;
    data[16 * (7 - p) + (quadrature ? 8 : 0) +: 8] = 8'h80;
    return data;
  endfunction

  // Saturation flags and their clear
  task automatic test_saturation();
    int coefs[COEF_COUNT];
    int target;
    int id;
    int trial;
    axi_request_t item;
    bit [127:0] peak;

    for (int index = 0; index < COEF_COUNT; index++)
      coefs[index] = index < 8 * RAMP ? -256 : 0;
    configure(coefs, 1'b1, 0, 8'hFF);

    // Lock the sequence first, since only samples that go to the buffers flag a subcarrier
    push_frame(1'b1, 1'b1, '0);

    $display("saturation: one clipped frame on every branch, I and Q");
    for (int p = 0; p < 8; p++) begin
      push_ramp(branch_peak(p, p % 2 == 1));
      push_gap(p % 2 + 1);
      push_flush();
    end
    read_status_set();
    axi_write(ADDR_STATUS, 32'h0000_00FF, 4'b0001);
    read_status_set();

    $display("saturation: one clipped frame on every odd subcarrier");
    for (int k = 1; k < 8; k += 2) begin
      push_ramp(subcarrier_peak(k));
      push_gap(k % 4);
      push_flush();
    end
    read_status_set();
    axi_write(ADDR_STATUS, 32'h0000_0A00, 4'b0010);
    read_status_set();
    axi_write(ADDR_STATUS, 32'h8001_FFFF);
    read_status_set();

    // A clear taken d edges after the clipped frame leaves the flag set for
    // every d up to the flag latency, and a read loaded d edges after it
    // sees the flag for every d above that latency. The two sweeps agree
    // only if a flag whose event meets the clear stays set. A marker on the
    // clipped frame, a few samples into a running sequence, gives a
    // realignment on the same frame.
    $display("saturation: clear against a single clipped frame, both cfg_clk phases");
    sweep_branch = 0;
    sweep_subcarrier = 7;
    peak = subcarrier_peak(7);
    peak[16 * 7 +: 8] = 8'h80;
    push_frame(1'b1, 1'b1, '0);
    trial = 0;
    for (int offset = -3; offset <= 18; offset++) begin
      trial++;
      target = cycle + 40;
      if (target % 2 == last_cfg_edge_cycle % 2)
        target++;
      while (next_push_edge() < target - offset - (RAMP - 1))
        push_frame(1'b0, 1'b1, random_frame());
      for (int index = 0; index < RAMP; index++)
        push_frame(1'b1, index == RAMP - 1, peak);
      push_flush();
      while (cycle < target - 5)
        next_cycle();
      item = write_request(ADDR_STATUS, 32'h0001_FFFF);
      id = submit(item);
      wait_request(id);
      if (apply_edge(id) != target)
        fail($sformatf("sweep clear taken at edge %0d, planned %0d", apply_edge(id), target));
      wait_frames();
      wait_cycles(EVENT_DELAY_HIGH + 8);
      sweep_offset[trial] = offset;
      id = submit(read_request(ADDR_STATUS, 1'b0, trial));
      wait_request(id);
      axi_write(ADDR_STATUS, 32'h0001_FFFF);
    end

    $display("saturation: reads against a single clipped frame, both cfg_clk phases");
    trial = READ_SWEEP;
    for (int offset = 0; offset <= 20; offset++) begin
      trial++;
      target = cycle + 40;
      if (target % 2 != last_cfg_edge_cycle % 2)
        target++;
      while (next_push_edge() < target - offset - (RAMP - 1))
        push_frame(1'b0, 1'b1, random_frame());
      for (int index = 0; index < RAMP; index++)
        push_frame(1'b1, index == RAMP - 1, peak);
      push_flush();
      while (cycle < target - 4)
        next_cycle();
      sweep_offset[trial] = offset;
      id = submit(read_request(ADDR_STATUS, 1'b0, trial));
      wait_request(id);
      if (request_handshake[id] + 2 != target)
        fail($sformatf("sweep read loaded at edge %0d, planned %0d", request_handshake[id] + 2, target));
      wait_frames();
      wait_cycles(EVENT_DELAY_HIGH + 8);
      axi_write(ADDR_STATUS, 32'h0001_FFFF);
    end

    $display("saturation: extreme stream with a clear in the middle");
    for (int index = 0; index < COEF_COUNT; index++)
      coefs[index] = rand32() % 2 == 0 ? -256 : 255;
    configure(coefs, 1'b1, rand_range(0, 7), 8'hFF);
    quiet();
    push_frame(1'b1, 1'b1, extreme_frame());
    for (int index = 0; index < BLOCK_SAMPLES + HOP_SAMPLES + 8; index++)
      push_frame(1'b1, 1'b0, extreme_frame());
    while (frame_queue.size() > 200)
      next_cycle();
    axi_write(ADDR_STATUS, 32'h0001_FFFF);
    read_status_set();
    expect_blocks = 2;
    expect_lane_blocks = 2;
  endtask

  // AXI4-Lite slave behaviour
  task automatic test_axi();
    int coefs[COEF_COUNT];
    int marker_edge;
    int ids[$];
    int id;
    bit [31:0] data;
    axi_request_t item;
    bit [11:0] unmapped[8];

    $display("axi: ID, and writes to read-only registers");
    axi_read(ADDR_ID, data);
    axi_write(ADDR_ID, 32'hFFFF_FFFF);
    axi_write(ADDR_REALIGN, 32'hFFFF_FFFF);
    axi_write(ADDR_BLOCKS, 32'hFFFF_FFFF);
    axi_write(ADDR_ACTIVE, 32'h7FFF_FFFF);
    axi_read(ADDR_ID, data);
    axi_read(ADDR_ACTIVE, data);
    axi_read(ADDR_REALIGN, data);
    axi_read(ADDR_BLOCKS, data);

    $display("axi: CONTROL fields and byte strobes");
    axi_write(ADDR_CONTROL, 32'h7FFF_FFFF);
    axi_read(ADDR_CONTROL, data);
    for (int lane = 0; lane < 4; lane++) begin
      axi_write(ADDR_CONTROL, rand32() & 32'h7FFF_FFFF, 4'(1 << lane));
      axi_read(ADDR_CONTROL, data);
    end
    axi_write(ADDR_CONTROL, 32'hFFFF_FFFF, 4'b0111);
    axi_read(ADDR_ACTIVE, data);

    $display("axi: COEF sign extension, strobes and the unused slots");
    for (int index = 0; index < COEF_SLOTS + 2; index++)
      axi_write(ADDR_COEF + 12'(4 * index), rand32());
    for (int index = 0; index < COEF_SLOTS + 2; index++)
      axi_read(ADDR_COEF + 12'(4 * index), data);
    axi_write(ADDR_COEF + 12'h008, 32'hFFFF_FF00, 4'b0001);
    axi_write(ADDR_COEF + 12'h00C, 32'h0000_0100, 4'b0010);
    axi_write(ADDR_COEF + 12'h010, 32'h0000_01FF, 4'b0000);
    for (int index = 2; index < 5; index++)
      axi_read(ADDR_COEF + 12'(4 * index), data);

    $display("axi: one byte strobe at a time on every COEF register");
    for (int lane = 0; lane < 2; lane++) begin
      for (int index = 0; index < COEF_SLOTS; index++)
        axi_write(ADDR_COEF + 12'(4 * index), rand32(), 4'(1 << lane));
      for (int index = 0; index < COEF_SLOTS; index++)
        axi_read(ADDR_COEF + 12'(4 * index), data);
    end

    $display("axi: unmapped addresses and ignored address bits");
    unmapped = '{12'h018, 12'h01C, 12'h0FC, 12'h0A0, 12'h1A0, 12'h200, 12'h7FC, 12'hFFC};
    foreach (unmapped[index]) begin
      axi_write(unmapped[index], 32'hFFFF_FFFF);
      axi_read(unmapped[index], data);
    end
    axi_write(ADDR_COEF + 12'h006, 32'h0000_0155);
    axi_read(ADDR_COEF + 12'h005, data);
    axi_read(ADDR_CONTROL + 12'h003, data);
    axi_write(ADDR_CONTROL + 12'h002, 32'h0012_0300);
    axi_read(ADDR_CONTROL + 12'h001, data);

    $display("axi: address before data, data before address, together");
    for (int order = 0; order < 6; order++) begin
      item = write_request(ADDR_COEF + 12'(4 * order), rand32());
      item.address_delay = order % 3 == 1 ? 3 : 0;
      item.data_delay = order % 3 == 2 ? 3 : 0;
      item.response_delay = order / 3 * 4;
      id = submit(item);
      wait_request(id);
      item = read_request(ADDR_COEF + 12'(4 * order));
      item.response_delay = order;
      id = submit(item);
      wait_request(id);
    end

    $display("axi: back-to-back writes and reads, presented early");
    for (int index = 0; index < 12; index++) begin
      item = write_request(ADDR_COEF + 12'(4 * index), rand32());
      item.early = 1'b1;
      item.address_delay = index % 4 == 3 ? 1 : 0;
      item.data_delay = index % 5 == 4 ? 2 : 0;
      ids.push_back(submit(item));
    end
    for (int index = 0; index < 12; index++) begin
      item = read_request(ADDR_COEF + 12'(4 * index));
      item.early = 1'b1;
      ids.push_back(submit(item));
    end
    wait_request(ids[$]);
    ids.delete();

    $display("axi: a write and a read of one register in one cycle");
    for (int index = 0; index < 4; index++) begin
      bit [11:0] addr;
      addr = index % 2 == 1 ? ADDR_CONTROL : ADDR_COEF + 12'(4 * index);
      wait_axi_idle();
      ids.push_back(submit(write_request(addr, rand32() & 32'h7FFF_FFFF)));
      ids.push_back(submit(read_request(addr)));
      wait_request(ids[$]);
      wait_request(ids[$ - 1]);
      if (request_handshake[ids[$]] != request_handshake[ids[$ - 1]])
        fail("write and read of one register were not accepted on one edge");
    end
    ids.delete();

    $display("axi: apply through the top byte alone, and status reads");
    random_coefs(coefs);
    write_coefs(coefs);
    axi_write(ADDR_CONTROL, control_word(1'b1, 3, 8'hFF, 1'b0));
    axi_write(ADDR_CONTROL, APPLY, 4'b1000);
    axi_read(ADDR_ACTIVE, data);
    axi_read(ADDR_CONTROL, data);
    axi_write(ADDR_STATUS, 32'hFFFF_FFFF);
    read_quiet(ADDR_STATUS);

    $display("axi: random transfers while streaming");
    start_stream(BLOCK_SAMPLES + 2 * HOP_SAMPLES, marker_edge);
    for (int index = 0; index < 150; index++) begin
      bit [11:0] addr;
      case (rand32() % 6)
        0: addr = ADDR_CONTROL;
        1: addr = ADDR_COEF + 12'(4 * rand_range(0, COEF_SLOTS + 1));
        2: addr = 12'(rand32()) & 12'hFFC;
        3: begin
          addr = 12'(4 * rand_range(0, 5));
          addr |= 12'(rand32() % 4);
        end
        4: addr = ADDR_STATUS;
        default: addr = ADDR_BLOCKS;
      endcase
      if (rand32() % 2 == 0) begin
        data = rand32() & 32'h7FFF_FFFF;
        item = write_request(addr, data, 4'(rand32()));
        if (addr[11:2] == ADDR_STATUS[11:2] || addr[11:2] == ADDR_CONTROL[11:2])
          item.data = 32'h0;
      end else
        item = read_request(addr, 1'b0);
      item.address_delay = rand32() % 4 == 0 ? rand_range(1, 3) : 0;
      item.data_delay = rand32() % 4 == 0 ? rand_range(1, 3) : 0;
      item.response_delay = rand32() % 3 == 0 ? rand_range(1, 4) : 0;
      item.early = rand32() % 2 == 0;
      id = submit(item);
      if (rand32() % 4 == 0)
        wait_request(id);
    end
    wait_axi_idle();
    wait_frames();
    read_status_set();
    axi_read(ADDR_ACTIVE, data);
    expect_blocks = 3;
    expect_lane_blocks = 3;
  endtask

  // Tone at +k x 1.1 GHz on lane k alone
  task automatic test_tone();
    int coefs[COEF_COUNT];
    int edge_index;
    int start_frame;
    int first_edge;
    flat_coefs(coefs);
    configure(coefs, 1'b1, 0, 8'hFF);
    start_frame = 0;
    for (int k = 0; k < 8; k++) begin
      while (frame_queue.size() > 20)
        next_cycle();
      if (k % 3 == 1) begin
        wait_frames();
        apply_control(1'b1, rand_range(0, 7), 8'hFF, edge_index);
      end
      first_edge = next_push_edge();
      for (int t = 0; t < 8; t++)
        push_frame(1'b1, 1'b0, tone_frame(k, start_frame + t));
      for (int t = 8; t < BLOCK_SAMPLES + 16; t++)
        push_frame(1'b1, t == 8, tone_frame(k, start_frame + t));
      start_frame += BLOCK_SAMPLES + 16;
      tone_start.push_back(first_edge + TAPS + 1);
      tone_end.push_back(next_push_edge() - 1);
      tone_index.push_back(k);
      $display("tone: k = %0d from edge %0d", k, first_edge);
    end
    wait_frames();
    expect_blocks = 8;
    expect_lane_blocks = 8;
    expect_marker_timing = 5;
  endtask

  // AXI handshake signals by phase name
  function automatic bit phase_signal(string phase_name);
    case (phase_name)
      "AW": return s_axi_awvalid === 1'b1;
      "W":  return s_axi_wvalid === 1'b1;
      "B":  return s_axi_bvalid === 1'b1;
      "AR": return s_axi_arvalid === 1'b1;
      default: return s_axi_rvalid === 1'b1;
    endcase
  endfunction

  // Poll until the phase is on the port, then assert a reset in that cycle
  task automatic reset_in_phase(string phase_name, bit core, bit cfg);
    int limit;
    string which;
    limit = 0;
    while (!phase_signal(phase_name) && limit < 40) begin
      next_cycle();
      limit++;
    end
    if (!phase_signal(phase_name))
      fail($sformatf("%s phase never seen", phase_name));
    which = core ? "core" : "cfg";
    $display("resets: %s reset in the %s phase at cycle %0d", which, phase_name, cycle);
    pulse_reset(core, cfg, 4);
  endtask

  // Wait until a block is on the lanes
  task automatic wait_for_lanes();
    int limit;
    limit = 0;
    while (out_valid === 8'h00 && limit < 700) begin
      next_cycle();
      limit++;
    end
    if (out_valid === 8'h00)
      fail("no block on the lanes to reset into");
    wait_cycles(rand_range(1, 100));
  endtask

  task automatic access_after_reset(bit write);
    axi_request_t item;
    int id;
    if (write)
      item = write_request(ADDR_COEF + 12'h07C, rand32());
    else
      item = read_request(ADDR_ID);
    item.immediate = 1'b1;
    id = submit(item);
    wait_request(id);
    if (request_aborted[id] || !request_done[id])
      fail("access presented after reset release did not complete");
  endtask

  task automatic restart_after_core_reset(int coefs[COEF_COUNT], int phase, bit restore);
    int edge_index;
    int marker_edge;
    frame_queue.delete();
    if (restore)
      write_coefs(coefs);
    apply_control(1'b1, phase, 8'hFF, edge_index);
    start_stream(BLOCK_SAMPLES + 20, marker_edge);
    $display("resets: apply from edge %0d, marker on the first frame at edge %0d", edge_index,
             marker_edge);

    // Let the first block out before anything else happens
    wait_frames();
    wait_cycles(READY_TO_START + BLOCK_CYCLES + 8);
  endtask

  // Resets in traffic and in every AXI phase
  task automatic test_resets();
    int coefs[COEF_COUNT];
    int phase;
    int marker_edge;
    int id;
    axi_request_t item;
    random_coefs(coefs);
    phase = rand_range(1, 7);
    configure(coefs, 1'b1, phase, 8'hFF);
    start_stream(BLOCK_SAMPLES + 200, marker_edge);
    while (cycle < marker_edge + 300)
      next_cycle();

    // cfg reset alone, the core streams on
    $display("resets: cfg reset in mid-traffic at cycle %0d", cycle);
    pulse_reset(1'b0, 1'b1, 4);
    access_after_reset(1'b0);
    for (int phase_index = 0; phase_index < 5; phase_index++) begin
      keep_streaming(100);
      case (phase_index)
        0: begin
          item = write_request(ADDR_COEF + 12'h010, rand32());
          item.data_delay = 3;
          id = submit(item);
          reset_in_phase("AW", 1'b0, 1'b1);
        end
        1: begin
          item = write_request(ADDR_COEF + 12'h014, rand32());
          item.data_delay = 2;
          id = submit(item);
          while (!aw_done)
            next_cycle();
          reset_in_phase("W", 1'b0, 1'b1);
        end
        2: begin
          item = write_request(ADDR_CONTROL, control_word(1'b1, phase, 8'hFF, 1'b0));
          item.response_delay = 6;
          id = submit(item);
          reset_in_phase("B", 1'b0, 1'b1);
        end
        3: begin
          id = submit(read_request(ADDR_COEF + 12'h010));
          reset_in_phase("AR", 1'b0, 1'b1);
        end
        default: begin
          item = read_request(ADDR_CONTROL);
          item.response_delay = 6;
          id = submit(item);
          reset_in_phase("R", 1'b0, 1'b1);
        end
      endcase
      if (!request_aborted[id])
        fail("transfer survived a cfg reset");
      access_after_reset(phase_index % 2 == 1);
    end
    read_quiet(ADDR_CONTROL);
    read_quiet(ADDR_ACTIVE);

    // Core reset alone in mid-traffic
    write_coefs(coefs);
    axi_write(ADDR_CONTROL, control_word(1'b1, phase, 8'hFF, 1'b0));
    keep_streaming(700);
    wait_for_lanes();
    $display("resets: core reset in mid-traffic at cycle %0d", cycle);
    pulse_reset(1'b1, 1'b0, 4);
    access_after_reset(1'b0);
    read_status_set();
    read_quiet(ADDR_ACTIVE);
    restart_after_core_reset(coefs, phase, 1'b0);
    wait_frames();

    // Core reset in every AXI phase
    for (int phase_index = 0; phase_index < 5; phase_index++) begin
      keep_streaming(100);
      case (phase_index)
        0: begin
          item = write_request(ADDR_COEF + 12'h018, rand32());
          item.data_delay = 3;
          id = submit(item);
          reset_in_phase("AW", 1'b1, 1'b0);
        end
        1: begin
          item = write_request(ADDR_COEF + 12'h01C, rand32());
          item.data_delay = 2;
          id = submit(item);
          while (!aw_done)
            next_cycle();
          reset_in_phase("W", 1'b1, 1'b0);
        end
        2: begin
          item = write_request(ADDR_COEF + 12'h020, rand32());
          item.response_delay = 6;
          id = submit(item);
          reset_in_phase("B", 1'b1, 1'b0);
        end
        3: begin
          id = submit(read_request(ADDR_COEF + 12'h018));
          reset_in_phase("AR", 1'b1, 1'b0);
        end
        default: begin
          item = read_request(ADDR_COEF + 12'h01C);
          item.response_delay = 6;
          id = submit(item);
          reset_in_phase("R", 1'b1, 1'b0);
        end
      endcase
      wait_request(id);
      if (request_aborted[id] || !request_done[id])
        fail("transfer did not complete across a core reset");
    end
    restart_after_core_reset(coefs, phase, 1'b1);
    wait_frames();

    // Both resets together
    keep_streaming(700);
    wait_for_lanes();
    $display("resets: both resets in mid-traffic at cycle %0d", cycle);
    pulse_reset(1'b1, 1'b1, 4);
    access_after_reset(1'b1);
    read_quiet(ADDR_CONTROL);
    restart_after_core_reset(coefs, phase, 1'b1);
    wait_frames();
    read_status_set();
    expect_blocks = 5;
    expect_lane_blocks = 5;
    expect_marker_timing = 4;
  endtask

  // Reset sweep: one nonzero tap per branch, which never clips, so the
  // realignment flag is the only status event
  localparam int SWEEP_LEAD = 160;
  localparam int SWEEP_OFFSETS = 8;
  localparam int REALIGN_FLAG_EDGES = 9;
  localparam bit [31:0] SWEEP_CLEAR = 32'h0001_FFFF;

  int        sweep_tap[8];
  int        sweep_coef[8];
  int        sweep_previous_coef[8];
  bit [31:0] sweep_active;
  int        sweep_restart_edge;
  int        sweep_in_force;
  int        sweep_lost;

  // Keep back-to-back frames queued well ahead of any planned marker
  task automatic sweep_feed();
    keep_streaming(SWEEP_LEAD);
  endtask

  task automatic sweep_wait_until(int target);
    while (cycle < target) begin
      sweep_feed();
      next_cycle();
    end
  endtask

  // Mark the queued frame that the input register captures at edge_index
  function automatic void mark_frame_at(int edge_index);
    int index;
    index = edge_index - cycle - 1;
    if (index < 0 || index >= frame_queue.size())
      fail($sformatf("no queued frame for a marker at edge %0d", edge_index));
    else
      frame_queue[index].mark = 1'b1;
  endfunction

  // First cfg_clk edge at or after edge_index
  function automatic int cfg_edge_from(int edge_index);
    return (edge_index - last_cfg_edge_cycle) % 2 == 0 ? edge_index : edge_index + 1;
  endfunction

  // Wait for a planned cfg_clk edge, then present a write on it
  task automatic present_on_cfg_edge(int edge_index, axi_request_t item, output int id);
    wait_axi_idle();
    sweep_wait_until(edge_index);
    if (cycle != edge_index || cfg_clk_out !== 1'b1)
      fail($sformatf("planned cfg_clk edge %0d missed, now at %0d", edge_index, cycle));
    id = submit(item);
  endtask

  task automatic sweep_read(bit [11:0] addr, bit exact, output bit [31:0] data);
    int id;
    sweep_feed();
    id = submit(read_request(addr, exact));
    wait_request(id);
    if (request_aborted[id])
      fail($sformatf("read of %s aborted", register_name(addr)));
    data = request_rdata[id];
  endtask

  task automatic sweep_write(bit [11:0] addr, bit [31:0] data);
    sweep_feed();
    axi_write(addr, data);
  endtask

  function automatic int sweep_coef_value(int p);
    int value;
    do
      value = rand_range(-256, 255);
    while (value == 0 || value == sweep_coef[p] || value == sweep_previous_coef[p]);
    return value;
  endfunction

  function automatic axi_request_t coef_write(int p);
    return write_request(ADDR_COEF + 12'(4 * (8 * sweep_tap[p] + p)), 32'(sweep_coef[p] & 9'h1FF));
  endfunction

  // Stage a new value in every branch. The first write can be presented in
  // the first cycle after a reset.
  task automatic stage_sweep_coefs(bit first_after_release);
    int id;
    axi_request_t item;
    for (int p = 0; p < 8; p++) begin
      sweep_previous_coef[p] = sweep_coef[p];
      sweep_coef[p] = sweep_coef_value(p);
    end
    for (int p = 0; p < 8; p++) begin
      item = coef_write(p);
      if (p == 0 && first_after_release) begin
        access_in_first_cycle(item);
        continue;
      end
      sweep_feed();
      id = submit(item);
      wait_request(id);
    end
  endtask

  // Present an access in the first cycle after a reset ends and see it complete
  task automatic access_in_first_cycle(axi_request_t item);
    int id;
    bit presented;
    item.immediate = 1'b1;
    id = submit(item);
    next_cycle();
    #(period_ns * 0.3);
    presented = item.write ? s_axi_awvalid === 1'b1 && s_axi_wvalid === 1'b1 : s_axi_arvalid === 1'b1;
    if (!presented)
      fail("access not presented in the first cycle after reset release");
    wait_request(id);
    if (request_aborted[id] || !request_done[id])
      fail("access presented in the first cycle after reset release did not complete");
  endtask

  function automatic int other_phase(bit [31:0] control);
    return (int'(control[10:8]) + rand_range(1, 7)) % 8;
  endfunction

  // A fresh STATUS clear takes effect once. A second clear is taken on the
  // edge on which a realignment event reaches STATUS, so the flag stays set
  // unless the clear is taken again on a later edge.
  task automatic fresh_clear_checks();
    int marker_edge;
    int present_edge;
    int take_edge;
    int id;
    bit [31:0] data;

    // Realign 37 frames after a marker, whether that one locks, restarts or is aligned
    sweep_feed();
    marker_edge = cycle + 20;
    mark_frame_at(marker_edge);
    mark_frame_at(marker_edge + 37);
    sweep_wait_until(marker_edge + 37 + EVENT_DELAY_HIGH);
    sweep_read(ADDR_STATUS, 1'b1, data);
    if (!data[STATUS_REALIGN])
      fail($sformatf("STATUS %08h before the fresh clear, expected the realignment flag", data));

    sweep_write(ADDR_STATUS, SWEEP_CLEAR);
    sweep_read(ADDR_STATUS, 1'b1, data);
    if (data[STATUS_REALIGN])
      fail($sformatf("STATUS %08h after a fresh clear, the clear did not take effect", data));

    // Plan the second clear and its event
    present_edge = cfg_edge_from(cycle + 44);
    take_edge = present_edge + 5;
    sweep_restart_edge = take_edge - REALIGN_FLAG_EDGES;
    sweep_feed();
    mark_frame_at(sweep_restart_edge - 20);
    mark_frame_at(sweep_restart_edge);
    present_on_cfg_edge(present_edge, write_request(ADDR_STATUS, SWEEP_CLEAR), id);
    wait_request(id);
    if (request_handshake[id] != present_edge + 2)
      fail($sformatf("fresh clear accepted at edge %0d, planned %0d", request_handshake[id],
                     present_edge + 2));
    sweep_wait_until(sweep_restart_edge + 30);
    sweep_read(ADDR_STATUS, 1'b0, data);
    if (!data[STATUS_REALIGN])
      fail($sformatf("STATUS %08h: the realignment due on the take edge %0d of a clear was lost, so the clear was taken again or the flag missed its ninth edge",
                     data, take_edge));
  endtask

  // The edge at which the write is presented is P. The slave accepts it at P + 2,
  // performs it at P + 4, and the core takes the request at P + 5.
  function automatic string sweep_cycle_name(int offset);
    case (offset)
      0, 1: return "before the write is accepted";
      2, 3: return "after the write is accepted";
      4:    return "after the write is performed";
      5:    return "after the core takes the request";
      6:    return "a cycle after the core takes the request";
      default: return $sformatf("%0d cycles after the core takes the request", offset - 5);
    endcase
  endfunction

  // Whether the request is in force after the reset, by the interface page
  function automatic bit sweep_rule(bit core, bit cfg, int offset);
    if (core)
      return !cfg && offset < 2;
    return offset >= 5;
  endfunction

  task automatic sweep_case(bit clear_kind, int reset_kind, int offset, int number, int total);
    bit core;
    bit cfg;
    bit in_force;
    int new_phase;
    int present_edge;
    int release_edge;
    int id;
    bit [31:0] new_active;
    bit [31:0] old_active;
    bit [31:0] expected;
    bit [31:0] data;
    axi_request_t item;
    string reset_name;
    string outcome;

    core = reset_kind != 1;
    cfg = reset_kind != 0;
    reset_name = reset_kind == 0 ? "core_rst_n" : reset_kind == 1 ? "cfg_rst_n" : "both resets";
    in_force = sweep_rule(core, cfg, offset);

    fresh_clear_checks();

    // Request. A clear meets a realignment that is well clear of the last
    // clear, so that the model can decide every later read.
    old_active = sweep_active;
    new_phase = other_phase(sweep_active);
    new_active = control_word(1'b1, new_phase, 8'hFF, 1'b0);
    if (clear_kind) begin
      sweep_feed();
      sweep_restart_edge = cycle + 10;
      mark_frame_at(sweep_restart_edge);
      sweep_wait_until(sweep_restart_edge + EVENT_DELAY_HIGH);
      item = write_request(ADDR_STATUS, SWEEP_CLEAR);
    end else begin
      stage_sweep_coefs(1'b0);
      item = write_request(ADDR_CONTROL, control_word(1'b1, new_phase, 8'hFF));
    end

    // Present it on a cfg_clk edge and assert the reset offset cycles later
    wait_axi_idle();
    present_on_cfg_edge(cfg_edge_from(cycle + 2), item, id);
    present_edge = cycle;
    wait_cycles(offset);
    if (offset > 0 && s_axi_awvalid !== 1'b1 && request_handshake[id] < 0)
      fail("swept write not presented");
    pulse_reset(core, cfg, 4);
    release_edge = cycle;

    // Access in the first cycle after release
    if (cfg)
      stage_sweep_coefs(1'b1);
    else if (clear_kind)
      access_in_first_cycle(read_request(ADDR_COEF + 12'(4 * (8 * sweep_tap[3] + 3))));
    else
      access_in_first_cycle(read_request(ADDR_CONTROL));

    // The swept write itself
    wait_request(id);
    if (offset >= 2 && request_handshake[id] != present_edge + 2)
      fail($sformatf("swept write accepted at edge %0d, planned %0d", request_handshake[id],
                     present_edge + 2));
    if (offset < 2 && cfg && request_handshake[id] >= 0)
      fail("swept write accepted after a cfg reset");
    if (offset < 2 && !cfg && request_handshake[id] <= release_edge &&
        request_handshake[id] != present_edge + 2)
      fail("swept write accepted while the core was in reset, after the first cfg_clk edge of it");
    if (cfg && !request_aborted[id])
      fail("swept write survived a cfg reset");
    if (!cfg && (request_aborted[id] || !request_done[id]))
      fail("swept write did not complete across a core reset");

    // A write taken on the first cfg_clk edge after core_rst_n falls counts as
    // taken before the reset, and only one taken after release is in force
    if (offset < 2 && !cfg)
      in_force = request_handshake[id] > release_edge;

    // Outcome, read after the replay's window round a core reset
    sweep_wait_until(release_edge + 44);
    if (clear_kind) begin
      sweep_read(ADDR_STATUS, 1'b1, data);
      expected = core ? 32'h0 : in_force ? 32'h8000_0000 : 32'h8001_0000;
    end else begin
      sweep_read(ADDR_ACTIVE, 1'b1, data);
      expected = in_force ? new_active : core ? 32'h0 : old_active;
    end
    sweep_active = !clear_kind && in_force ? new_active : core ? 32'h0 : old_active;
    if (in_force)
      sweep_in_force++;
    else
      sweep_lost++;
    outcome = in_force ? "in force" : core ? "cleared by the core reset" : "not taken";
    $display("reset_sweep: case %0d of %0d: %s, %s %s (cycle %0d): %s, %s %08h", number, total,
             clear_kind ? "clear" : "apply", reset_name, sweep_cycle_name(offset), offset, outcome,
             clear_kind ? "STATUS" : "ACTIVE", data);
    if (data !== expected)
      fail($sformatf("%s after %s in cycle %0d of the request: expected %08h (%s), seen %08h",
                     clear_kind ? "STATUS" : "ACTIVE", reset_name, offset, expected, outcome, data));

    // A fresh apply takes effect, and settings staged after it stay staged.
    // After a core reset alone the staged coefficients are still in place.
    new_phase = other_phase(sweep_active);
    sweep_write(ADDR_CONTROL, control_word(1'b1, new_phase, 8'hFF));
    sweep_active = control_word(1'b1, new_phase, 8'hFF, 1'b0);
    sweep_write(ADDR_CONTROL, control_word(1'b1, other_phase(sweep_active), 8'h00, 1'b0));
    sweep_read(ADDR_ACTIVE, 1'b1, data);
    if (data !== sweep_active)
      fail($sformatf("ACTIVE %08h after a fresh apply and a staged CONTROL, expected %08h", data,
                     sweep_active));

    // Let the block that holds the case leave on the lanes
    if (!core)
      sweep_wait_until(sweep_restart_edge + BLOCK_SAMPLES + READY_TO_START + BLOCK_CYCLES + 4);
  endtask

  // Resets at their minimum length in each cycle of an apply and of a clear
  task automatic test_reset_sweep();
    int marker_edge;
    int total;
    int number;
    int edge_index;

    total = 2 * 3 * SWEEP_OFFSETS;
    for (int p = 0; p < 8; p++) begin
      sweep_tap[p] = rand_range(0, TAPS - 1);
      sweep_coef[p] = 0;
      sweep_previous_coef[p] = 0;
    end
    sweep_in_force = 0;
    sweep_lost = 0;

    $display("reset_sweep: one tap per branch (taps %0d %0d %0d %0d %0d %0d %0d %0d), %0d cases",
             sweep_tap[0], sweep_tap[1], sweep_tap[2], sweep_tap[3], sweep_tap[4], sweep_tap[5],
             sweep_tap[6], sweep_tap[7], total);
    stage_sweep_coefs(1'b0);
    sweep_active = control_word(1'b1, rand_range(0, 7), 8'hFF, 1'b0);
    apply_control(1'b1, int'(sweep_active[10:8]), 8'hFF, edge_index);
    start_stream(SWEEP_LEAD, marker_edge);

    number = 0;
    for (int kind = 0; kind < 2; kind++)
      for (int offset = 0; offset < SWEEP_OFFSETS; offset++)
        for (int reset_kind = 0; reset_kind < 3; reset_kind++) begin
          number++;
          sweep_case(kind == 1, reset_kind, offset, number, total);
        end
    fresh_clear_checks();
    sweep_wait_until(sweep_restart_edge + BLOCK_SAMPLES + READY_TO_START + BLOCK_CYCLES + 4);

    $display("reset_sweep: %0d cases, %0d requests in force after the reset, %0d lost to it",
             number, sweep_in_force, sweep_lost);
    expect_blocks = 2 * SWEEP_OFFSETS + 1;
    expect_lane_blocks = 2 * SWEEP_OFFSETS + 1;
    expect_marker_timing = 2 * SWEEP_OFFSETS + 1;
  endtask
