// Shama-PFB reference model

package pfb_model_pkg;

  localparam int TAPS = 5;
  localparam int COEF_COUNT = 8 * TAPS;
  localparam int COEF_SLOTS = 40;
  localparam int BLOCK_SAMPLES = 256;
  localparam int HOP_SAMPLES = 192;
  localparam int BLOCK_CYCLES = 128;

  // Edges from the capture of the frame that completes a block to the edge
  // that launches its out_sob, with frames back to back (271 - 255).
  localparam int READY_TO_START = 16;

  // STATUS bit positions
  localparam int STATUS_REALIGN = 16;
  localparam int STATUS_LOCKED = 31;
  localparam int FLAG_COUNT = 17;

  typedef struct {
    int re;
    int im;
  } cint_t;

  // Arithmetic
  function automatic int clamp(int value, int low, int high, inout bit clipped);
    if (value < low) begin
      clipped = 1'b1;
      return low;
    end
    if (value > high) begin
      clipped = 1'b1;
      return high;
    end
    return value;
  endfunction

  function automatic int twiddle_product(int value);
    longint product;
    product = longint'(value) * 2896 + 2048;
    return int'(product >>> 12);
  endfunction

  function automatic cint_t cadd(cint_t a, cint_t b);
    cint_t sum;
    sum.re = a.re + b.re;
    sum.im = a.im + b.im;
    return sum;
  endfunction

  function automatic cint_t csub(cint_t a, cint_t b);
    cint_t difference;
    difference.re = a.re - b.re;
    difference.im = a.im - b.im;
    return difference;
  endfunction

  // -j (a + jb) = b - ja
  function automatic cint_t cmul_minus_j(cint_t a);
    cint_t product;
    product.re = a.im;
    product.im = -a.re;
    return product;
  endfunction

  function automatic cint_t cmul_plus_j(cint_t a);
    cint_t product;
    product.re = -a.im;
    product.im = a.re;
    return product;
  endfunction

  function automatic int sample_i8(logic [7:0] bits);
    return int'($signed(bits));
  endfunction

  function automatic bit [31:0] pack_sample(cint_t value);
    bit [15:0] re_bits;
    bit [15:0] im_bits;
    re_bits = value.re[15:0];
    im_bits = value.im[15:0];
    return {im_bits, re_bits};
  endfunction

  function automatic int sign_extend9(int value);
    bit [8:0] bits;
    bits = value[8:0];
    return int'($signed(bits));
  endfunction

  // Branch output rounding, sat14((acc + 8) >> 4)
  function automatic int branch_round(int acc, inout bit clipped);
    return clamp((acc + 8) >>> 4, -8192, 8191, clipped);
  endfunction

  // Output rounding, sat16((X + 1) >> 1)
  function automatic int output_round(int value, inout bit clipped);
    return clamp((value + 1) >>> 1, -32768, 32767, clipped);
  endfunction

  // 8-point DFT as radix-2 decimation in time
  function automatic void dft8(input cint_t y[8], output cint_t z[8], output bit [7:0] clipped);
    cint_t a[4];
    cint_t b[4];
    cint_t e[4];
    cint_t o[4];
    cint_t t[4];
    cint_t x[8];
    int cr;
    int ci;
    bit clip_re;
    bit clip_im;

    for (int q = 0; q < 4; q++) begin
      a[q] = cadd(y[q], y[q + 4]);
      b[q] = csub(y[q], y[q + 4]);
    end

    e[0] = cadd(a[0], a[2]);
    e[2] = csub(a[0], a[2]);
    e[1] = cadd(b[0], cmul_minus_j(b[2]));
    e[3] = cadd(b[0], cmul_plus_j(b[2]));
    o[0] = cadd(a[1], a[3]);
    o[2] = csub(a[1], a[3]);
    o[1] = cadd(b[1], cmul_minus_j(b[3]));
    o[3] = cadd(b[1], cmul_plus_j(b[3]));

    t[0] = o[0];
    cr = twiddle_product(o[1].re);
    ci = twiddle_product(o[1].im);
    t[1].re = cr + ci;
    t[1].im = ci - cr;
    t[2] = cmul_minus_j(o[2]);
    cr = twiddle_product(o[3].re);
    ci = twiddle_product(o[3].im);
    t[3].re = ci - cr;
    t[3].im = -cr - ci;

    for (int m = 0; m < 4; m++) begin
      x[m] = cadd(e[m], t[m]);
      x[m + 4] = csub(e[m], t[m]);
    end

    for (int m = 0; m < 8; m++) begin
      clip_re = 1'b0;
      clip_im = 1'b0;
      z[m].re = output_round(x[m].re, clip_re);
      z[m].im = output_round(x[m].im, clip_im);
      clipped[m] = clip_re | clip_im;
    end
  endfunction

  // Subcarrier k is DFT output (8 - k) mod 8
  function automatic int subcarrier_bin(int k);
    return (8 - k) % 8;
  endfunction

  // Times of status events, as runs of consecutive edges
  class event_trace;
    int first_edge[$];
    int last_edge[$];

    function void add(int edge_index);
      int top;
      top = last_edge.size() - 1;
      if (top >= 0 && last_edge[top] >= edge_index)
        return;
      if (top >= 0 && last_edge[top] + 1 == edge_index)
        last_edge[top] = edge_index;
      else begin
        first_edge.push_back(edge_index);
        last_edge.push_back(edge_index);
      end
    endfunction

    function void clear();
      first_edge.delete();
      last_edge.delete();
    endfunction

    function bit any_in(int low, int high);
      for (int run = last_edge.size() - 1; run >= 0; run--) begin
        if (last_edge[run] < low)
          return 1'b0;
        if (first_edge[run] <= high)
          return 1'b1;
      end
      return 1'b0;
    endfunction

    function int last_upto(int high, int otherwise);
      for (int run = last_edge.size() - 1; run >= 0; run--) begin
        if (first_edge[run] > high)
          continue;
        return last_edge[run] < high ? last_edge[run] : high;
      end
      return otherwise;
    endfunction

    function int count_upto(int high);
      int count;
      count = 0;
      for (int run = 0; run < first_edge.size(); run++) begin
        if (first_edge[run] > high)
          break;
        if (last_edge[run] <= high)
          count += last_edge[run] - first_edge[run] + 1;
        else
          count += high - first_edge[run] + 1;
      end
      return count;
    endfunction
  endclass

  // Level with the edges at which it changed
  class level_trace;
    int change_edge[$];
    bit change_value[$];

    function void clear();
      change_edge.delete();
      change_value.delete();
    endfunction

    function void set(int edge_index, bit value);
      int top;
      top = change_value.size() - 1;
      if (top >= 0 && change_value[top] == value)
        return;
      if (top < 0 && !value)
        return;
      change_edge.push_back(edge_index);
      change_value.push_back(value);
    endfunction

    function bit at(int edge_index);
      for (int index = change_edge.size() - 1; index >= 0; index--)
        if (change_edge[index] <= edge_index)
          return change_value[index];
      return 1'b0;
    endfunction
  endclass

  // One block of every subcarrier
  class pfb_block;
    int number;
    int ready_edge;
    int first_frame_edge;
    int sequence_start;
    bit [31:0] samples[8][BLOCK_SAMPLES];
  endclass

  // Untimed model of the core
  class pfb_model;
    int coef[COEF_COUNT];
    int phase;
    bit ingest;
    bit [7:0] lanes;

    cint_t previous[8];
    cint_t taps[TAPS][8];

    bit locked;
    int sequence_count;
    int sequence_start_edge;
    int sequence_number;
    int block_number;
    bit [31:0] history[8][BLOCK_SAMPLES];
    int history_edge[BLOCK_SAMPLES];

    int reset_edge;
    event_trace clear_events[FLAG_COUNT];
    event_trace flag_events[FLAG_COUNT];
    event_trace realign_events;
    event_trace block_events;
    level_trace locked_level;

    // Apply and clear requests from the cfg side, each due on the core edge
    // after its write is performed
    bit apply_pending;
    int apply_take_edge;
    int apply_coef[COEF_COUNT];
    bit [31:0] apply_control;
    bit clear_pending;
    int clear_take_edge;
    bit [16:0] clear_pending_bits;

    int stream_frames;
    int realign_total;
    int ready_total;
    int requests_taken;
    int requests_dropped;
    bit [16:0] flags_seen;

    pfb_block ready[$];

    function new();
      for (int bit_index = 0; bit_index < FLAG_COUNT; bit_index++) begin
        flag_events[bit_index] = new();
        clear_events[bit_index] = new();
      end
      realign_events = new();
      block_events = new();
      locked_level = new();
      stream_frames = 0;
      realign_total = 0;
      ready_total = 0;
      requests_taken = 0;
      requests_dropped = 0;
      apply_pending = 1'b0;
      clear_pending = 1'b0;
      flags_seen = '0;
      sequence_number = 0;
      block_number = 0;
      sequence_start_edge = 0;
      reset(0);
    endfunction

    // Core reset, acting on the edges from edge_index on
    function void reset(int edge_index);
      for (int index = 0; index < COEF_COUNT; index++)
        coef[index] = 0;
      phase = 0;
      ingest = 1'b0;
      lanes = 8'h00;
      for (int p = 0; p < 8; p++) begin
        previous[p] = '{0, 0};
        for (int k = 0; k < TAPS; k++)
          taps[k][p] = '{0, 0};
      end
      locked = 1'b0;
      sequence_count = 0;
      ready.delete();
      drop_requests();
      reset_edge = edge_index;
      for (int bit_index = 0; bit_index < FLAG_COUNT; bit_index++) begin
        clear_events[bit_index].clear();
        flag_events[bit_index].clear();
      end
      realign_events.clear();
      block_events.clear();
      locked_level.clear();
    endfunction

    // Applied settings, used from the frame captured at edge_index on
    function void apply(int edge_index, int coef_values[COEF_COUNT], int new_phase,
                        bit new_ingest, bit [7:0] new_lanes);
      for (int index = 0; index < COEF_COUNT; index++)
        coef[index] = sign_extend9(coef_values[index]);
      phase = new_phase & 7;
      lanes = new_lanes;
      if (new_ingest != ingest) begin
        locked = 1'b0;
        locked_level.set(edge_index, 1'b0);
      end
      ingest = new_ingest;
    endfunction

    // Write of CONTROL with apply, performed at edge_index
    function void request_apply(int edge_index, int coef_values[COEF_COUNT], bit [31:0] control);
      apply_pending = 1'b1;
      apply_take_edge = edge_index + 1;
      apply_coef = coef_values;
      apply_control = control;
    endfunction

    // Write of STATUS with bits set, performed at edge_index
    function void request_clear(int edge_index, bit [16:0] bits);
      clear_pending = 1'b1;
      clear_take_edge = edge_index + 1;
      clear_pending_bits = bits;
    endfunction

    // A reset that reaches the core before a request's edge drops the
    // request. One that comes after it leaves what the core took, which a
    // core reset then clears.
    function void drop_requests();
      requests_dropped += int'(apply_pending) + int'(clear_pending);
      apply_pending = 1'b0;
      clear_pending = 1'b0;
    endfunction

    // cfg reset, asserted before the edge that the model has reached
    function void cfg_reset();
      drop_requests();
    endfunction

    // Take the requests due at edge_index, and tell whether the lane enables change
    function bit take_requests(int edge_index);
      bit lanes_change;
      lanes_change = 1'b0;
      if (apply_pending && apply_take_edge == edge_index) begin
        lanes_change = lanes != apply_control[23:16];
        apply(edge_index, apply_coef, int'(apply_control[10:8]), apply_control[0],
              apply_control[23:16]);
        apply_pending = 1'b0;
        requests_taken++;
      end
      if (clear_pending && clear_take_edge == edge_index) begin
        clear_status(edge_index, clear_pending_bits);
        clear_pending = 1'b0;
        requests_taken++;
      end
      return lanes_change;
    endfunction

    function bit [31:0] active_register();
      return {8'h00, lanes, 5'b00000, phase[2:0], 7'b0000000, ingest};
    endfunction

    // STATUS write-one-to-clear taking effect at edge_index
    function void clear_status(int edge_index, bit [16:0] bits);
      for (int bit_index = 0; bit_index < FLAG_COUNT; bit_index++)
        if (bits[bit_index])
          clear_events[bit_index].add(edge_index);
    endfunction

    function void block_started(int edge_index);
      block_events.add(edge_index);
    endfunction

    // Register values as of the edge at_edge, with events seen delay edges
    // late. Clears act on their own edge.
    function void status_at(int at_edge, int delay, output bit [31:0] status,
                            output bit [15:0] realign_count, output bit [31:0] block_count);
      int seen;
      int cleared;
      seen = at_edge - delay;
      status = 32'h0;
      for (int bit_index = 0; bit_index < FLAG_COUNT; bit_index++) begin
        cleared = clear_events[bit_index].last_upto(at_edge, reset_edge);
        status[bit_index] = flag_events[bit_index].any_in(cleared - delay, seen);
      end
      status[STATUS_LOCKED] = locked_level.at(seen);
      realign_count = 16'(realign_events.count_upto(seen));
      block_count = 32'(block_events.count_upto(seen));
    endfunction

    // One captured frame
    function void frame(int edge_index, bit valid, bit mark, bit [127:0] data);
      cint_t sample[8];
      cint_t rotated[8];
      cint_t branch_out[8];
      cint_t dft_out[8];
      bit [7:0] output_clipped;
      bit clip_re;
      bit clip_im;
      int acc_re;
      int acc_im;
      int n;

      if (!(valid && ingest))
        return;
      stream_frames++;

      // Unpack the frame
      for (int i = 0; i < 8; i++) begin
        sample[i].re = sample_i8(data[16 * i +: 8]);
        sample[i].im = sample_i8(data[16 * i + 8 +: 8]);
      end

      // Rotate by the phase
      for (int j = 0; j < 8; j++)
        rotated[j] = (j >= phase) ? sample[j - phase] : previous[8 + j - phase];
      previous = sample;

      // Shift the branch delay lines
      for (int k = TAPS - 1; k > 0; k--)
        taps[k] = taps[k - 1];
      for (int p = 0; p < 8; p++)
        taps[0][p] = rotated[7 - p];

      // Filter each branch
      for (int p = 0; p < 8; p++) begin
        acc_re = 0;
        acc_im = 0;
        for (int k = 0; k < TAPS; k++) begin
          acc_re += coef[8 * k + p] * taps[k][p].re;
          acc_im += coef[8 * k + p] * taps[k][p].im;
        end
        clip_re = 1'b0;
        clip_im = 1'b0;
        branch_out[p].re = branch_round(acc_re, clip_re);
        branch_out[p].im = branch_round(acc_im, clip_im);
        if (clip_re || clip_im) begin
          flag_events[p].add(edge_index);
          flags_seen[p] = 1'b1;
        end
      end

      // Transform
      dft8(branch_out, dft_out, output_clipped);

      // Number the sample in its sequence
      if (!locked) begin
        if (!mark)
          return;
        locked = 1'b1;
        locked_level.set(edge_index, 1'b1);
        n = 0;
        sequence_start_edge = edge_index;
        sequence_number++;
        block_number = 0;
      end else begin
        n = sequence_count;
        if (mark && (n % HOP_SAMPLES) != 0) begin
          flag_events[STATUS_REALIGN].add(edge_index);
          flags_seen[STATUS_REALIGN] = 1'b1;
          realign_events.add(edge_index);
          realign_total++;
          n = 0;
          sequence_start_edge = edge_index;
          sequence_number++;
          block_number = 0;
        end
      end
      sequence_count = n + 1;

      // Flag clamping only on samples that go to the buffers
      for (int m = 0; m < 8; m++)
        if (output_clipped[m]) begin
          flag_events[8 + subcarrier_bin(m)].add(edge_index);
          flags_seen[8 + subcarrier_bin(m)] = 1'b1;
        end

      for (int k = 0; k < 8; k++)
        history[k][n % BLOCK_SAMPLES] = pack_sample(dft_out[subcarrier_bin(k)]);
      history_edge[n % BLOCK_SAMPLES] = edge_index;

      // Hand over a completed block
      if (n >= BLOCK_SAMPLES - 1 && (n - (BLOCK_SAMPLES - 1)) % HOP_SAMPLES == 0) begin
        pfb_block block;
        block = new();
        block.number = block_number;
        block.ready_edge = edge_index;
        block.sequence_start = sequence_start_edge;
        block.first_frame_edge = history_edge[(n + 1) % BLOCK_SAMPLES];
        for (int k = 0; k < 8; k++)
          for (int index = 0; index < BLOCK_SAMPLES; index++)
            block.samples[k][index] = history[k][(n + 1 + index) % BLOCK_SAMPLES];
        ready.push_back(block);
        block_number++;
        ready_total++;
      end
    endfunction
  endclass

endpackage
