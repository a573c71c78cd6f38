// Shama-PFB testbench

`timescale 1ns/1ps

module shama_pfb_tb;

  import pfb_model_pkg::*;

  `include "tb/shama_pfb_ports.svh"

  // Register map
  localparam bit [11:0] ADDR_ID      = 12'h000;
  localparam bit [11:0] ADDR_CONTROL = 12'h004;
  localparam bit [11:0] ADDR_STATUS  = 12'h008;
  localparam bit [11:0] ADDR_REALIGN = 12'h00C;
  localparam bit [11:0] ADDR_BLOCKS  = 12'h010;
  localparam bit [11:0] ADDR_ACTIVE  = 12'h014;
  localparam bit [11:0] ADDR_COEF    = 12'h100;
  localparam bit [31:0] ID_VALUE     = {16'h5046, 8'h01, 8'(TAPS)};
  localparam bit [31:0] CONTROL_MASK = 32'h00FF_0701;
  localparam bit [31:0] APPLY        = 32'h8000_0000;

  // Range of edges by which a status event may reach the registers after
  // the frame or block start that causes it. The page gives no figure, so a
  // read is compared only in the fields that no latency in the range changes.
  localparam int EVENT_DELAY_LOW = -16;
  localparam int EVENT_DELAY_HIGH = 24;

  // Run settings
  string test_name;
  int seed;
  real period_ns;
  int cycle_limit;

  // Run state
  int cycle;
  int errors;
  int printed_errors;
  bit initial_reset_done;
  bit run_finished;

  // Random numbers, one stream for the tests and one for idle port values
  bit [31:0] test_rng;
  bit [31:0] idle_rng;

  function automatic bit [31:0] next_random(inout bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic bit [31:0] rand32();
    return next_random(test_rng);
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'(rand32() % (high - low + 1));
  endfunction

  // Words are drawn one statement at a time, so every simulator draws alike
  function automatic bit [127:0] random_frame();
    bit [127:0] data;
    for (int word = 0; word < 4; word++)
      data[32 * word +: 32] = rand32();
    return data;
  endfunction

  function automatic bit [31:0] idle32();
    return next_random(idle_rng);
  endfunction

  function automatic bit [127:0] idle_frame();
    bit [127:0] data;
    for (int word = 0; word < 4; word++)
      data[32 * word +: 32] = idle32();
    return data;
  endfunction

  // Error reporting
  function automatic void fail(string message);
    errors++;
    if (printed_errors < 40) begin
      printed_errors++;
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // Per-cycle records, indexed by core edge. The frame record of edge e holds
  // what the input register captures at e, the output record what edge e
  // launches.
  bit [127:0] frame_data[$];
  bit         frame_valid[$];
  bit         frame_mark[$];
  bit         core_reset_low[$];
  bit         cfg_reset_low[$];
  bit         cfg_edge[$];
  bit [7:0]   seen_valid[$];
  bit [7:0]   seen_sob[$];
  bit [511:0] seen_data[$];

  // Frame source
  typedef struct {
    bit valid;
    bit mark;
    bit [127:0] data;
  } frame_t;

  frame_t frame_queue[$];

  // AXI4-Lite requests
  typedef struct {
    bit        write;
    bit [11:0] addr;
    bit [31:0] data;
    bit [3:0]  strb;
    int        address_delay;
    int        data_delay;
    int        response_delay;
    bit        immediate;
    bit        early;
    bit        exact;
    int        tag;
  } axi_request_t;

  axi_request_t request[$];
  bit           request_done[$];
  bit           request_aborted[$];
  bit [31:0]    request_rdata[$];
  int           request_handshake[$];
  int           write_queue[$];
  int           read_queue[$];

  // Writes as performed and reads as loaded
  typedef struct {
    int        performed;
    int        handshake;
    bit [11:0] addr;
    bit [31:0] data;
    bit [3:0]  strb;
  } write_record_t;

  typedef struct {
    int        loaded;
    bit [11:0] addr;
    bit [31:0] data;
    bit        exact;
    int        tag;
    int        id;
  } read_record_t;

  write_record_t write_log[$];
  read_record_t  read_log[$];

  // Write channel
  int        write_current;
  bit        aw_done;
  bit        w_done;
  int        aw_handshake;
  int        w_handshake;
  int        aw_wait;
  int        w_wait;
  int        write_pending[$];
  int        write_due[$];
  int        b_wait;
  bit        bvalid_seen;

  // Read channel
  int        read_current;
  int        ar_wait;
  int        read_pending;
  int        read_due;
  int        r_wait;
  bit        rvalid_seen;
  bit [31:0] rdata_seen;

  // Samples of the last sample phase
  bit        last_cfg_clk;
  bit        last_awready;
  bit        last_wready;
  bit        last_arready;
  bit        last_bvalid;
  bit        last_rvalid;

  // Reset tracking
  bit        core_in_reset;
  int        core_assert_cfg_edges;
  int        core_release_cycle;
  int        core_release_cfg_edges;
  bit        core_release_watch;
  bit        cfg_in_reset;
  int        cfg_assert_cycle;
  bit        cfg_extra_edge;
  int        cfg_release_cycle;
  bit        cfg_release_watch;
  int        cfg_edges_since_release;
  int        last_cfg_edge_cycle;
  realtime   last_core_edge_time;

  // Lane structure checks
  int        lane_run[8];

  // Statistics for the run
  int        blocks_checked;
  int        lane_blocks_checked[8];
  int        reads_checked;
  int        reads_partial;
  int        samples_checked;

  // Clock
  function automatic real read_period();
    real value;
    if (!$value$plusargs("period_ns=%f", value))
      value = 0.909;
    return value;
  endfunction

  initial begin
    core_clk = 1'b0;
    period_ns = read_period();
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // Cycle engine, drive at a quarter period and sample at three quarters
  always @(posedge core_clk) begin
    cycle = cycle + 1;
    last_core_edge_time = $realtime;
    #(period_ns * 0.25);
    drive_phase();
    #(period_ns * 0.5);
    sample_phase();
    if (cycle > cycle_limit && !run_finished) begin
      fail($sformatf("watchdog: run still going after %0d cycles", cycle_limit));
      finish_run();
    end
  end

  // cfg_clk_out must rise only with core_clk
  always @(posedge cfg_clk_out)
    if (initial_reset_done && $realtime != last_core_edge_time)
      fail("cfg_clk_out rose away from a core_clk edge");

  // Drive phase
  task automatic drive_phase();
    frame_t next_frame;
    bit cfg_rose;

    cfg_rose = (cfg_clk_out === 1'b1) && !last_cfg_clk;
    cfg_edge.push_back(cfg_rose);

    if (cfg_rst_n !== 1'b1)
      axi_abort();
    else if (cfg_rose)
      axi_cfg_edge();
    else
      axi_immediate();

    if (frame_queue.size() > 0) begin
      next_frame = frame_queue.pop_front();
      in_valid = next_frame.valid;
      in_mark = next_frame.mark;
      in_data = next_frame.data;
    end else begin
      in_valid = 1'b0;
      in_mark = idle32() % 3 == 0;
      in_data = idle_frame();
    end

    scan_in = 16'(idle32());
  endtask

  // Sample phase
  task automatic sample_phase();
    bit [7:0] valid_now;
    bit [7:0] sob_now;
    bit [511:0] data_now;

    valid_now = out_valid;
    sob_now = out_sob;
    data_now = out_data;
    seen_valid.push_back(valid_now);
    seen_sob.push_back(sob_now);
    seen_data.push_back(data_now);
    core_reset_low.push_back(core_rst_n !== 1'b1);
    cfg_reset_low.push_back(cfg_rst_n !== 1'b1);
    frame_valid.push_back(in_valid);
    frame_mark.push_back(in_mark);
    frame_data.push_back(in_data);

    if (initial_reset_done) begin
      check_unknowns();
      check_resets();
      check_responses();
      check_lane_structure(valid_now, sob_now, data_now);
    end

    last_cfg_clk = cfg_clk_out === 1'b1;
    last_awready = s_axi_awready === 1'b1;
    last_wready = s_axi_wready === 1'b1;
    last_arready = s_axi_arready === 1'b1;
    last_bvalid = s_axi_bvalid === 1'b1;
    last_rvalid = s_axi_rvalid === 1'b1;
  endtask

  // Outputs must be known once reset has acted
  function automatic void check_unknowns();
    if ($isunknown(out_valid) || $isunknown(out_sob))
      fail("out_valid or out_sob unknown");
    if ($isunknown(out_data))
      fail("out_data unknown");
    if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid,
                    cfg_clk_out}))
      fail("AXI handshake output or cfg_clk_out unknown");
    if (s_axi_rvalid === 1'b1 && $isunknown(s_axi_rdata))
      fail("s_axi_rdata unknown while s_axi_rvalid is high");
    if (s_axi_bvalid === 1'b1 && s_axi_bresp !== 2'b00)
      fail($sformatf("s_axi_bresp %b, expected OKAY", s_axi_bresp));
    if (s_axi_rvalid === 1'b1 && s_axi_rresp !== 2'b00)
      fail($sformatf("s_axi_rresp %b, expected OKAY", s_axi_rresp));
  endfunction

  // Reset behaviour seen at the ports
  function automatic void check_resets();
    bit readies;
    bit write_free;
    bit read_free;

    readies = s_axi_awready === 1'b1 || s_axi_wready === 1'b1 || s_axi_arready === 1'b1;
    write_free = write_pending.size() == 0 && !(write_current >= 0 && (aw_done || w_done));
    read_free = read_pending < 0;

    // Core reset, which the lane registers take on the first edge after assertion.
    // The readies change only on cfg_clk edges, so they may still take a transfer
    // on the first two cfg_clk edges after assertion and are low after the second.
    if (core_in_reset && cfg_edge[cycle])
      core_assert_cfg_edges++;
    if (core_rst_n !== 1'b1) begin
      if (!core_in_reset)
        core_assert_cfg_edges = 0;
      if (core_reset_low[cycle - 1] && (out_valid !== 8'h00 || out_sob !== 8'h00 || out_data !== '0))
        fail("lanes not idle from the first edge after core reset assertion");
      if (readies && core_assert_cfg_edges >= 2)
        fail("AXI ready high after the second cfg_clk edge of a core reset");
      core_in_reset = 1'b1;
    end else if (core_in_reset) begin
      core_in_reset = 1'b0;
      core_release_cycle = cycle;
      core_release_cfg_edges = 0;
      core_release_watch = 1'b1;
    end
    if (core_release_watch) begin
      if (cfg_edge[cycle] && cycle > core_release_cycle)
        core_release_cfg_edges++;
      if (cycle - core_release_cycle <= 2 && out_valid !== 8'h00)
        fail("out_valid high within 2 cycles of core reset release");
      if (core_release_cfg_edges < 2 && readies)
        fail("AXI ready high before the second cfg_clk edge after core reset release");
      if (core_release_cfg_edges >= 2) begin
        core_release_watch = 1'b0;
        if (cfg_rst_n === 1'b1 && !cfg_release_watch && !cfg_in_reset) begin
          if (write_free && !(s_axi_awready === 1'b1 && s_axi_wready === 1'b1))
            fail("write readies not high at the second cfg_clk edge after core reset release");
          if (read_free && s_axi_arready !== 1'b1)
            fail("arready not high at the second cfg_clk edge after core reset release");
        end
      end
    end

    // cfg reset. The divided clocks stop from a flop, so one more cfg_clk edge
    // may come on the first or second core_clk edge after assertion.
    if (cfg_rst_n !== 1'b1) begin
      if (!cfg_in_reset) begin
        cfg_assert_cycle = cycle;
        cfg_extra_edge = 1'b0;
      end
      if (readies || s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1)
        fail("AXI ready or valid high during cfg reset");
      if (cfg_edge[cycle] && cfg_reset_low[cycle - 1]) begin
        if (cfg_extra_edge || cycle - cfg_assert_cycle > 2)
          fail("cfg_clk_out rose during cfg reset, after the edge that it may still pass");
        cfg_extra_edge = 1'b1;
      end
      cfg_in_reset = 1'b1;
    end else if (cfg_in_reset) begin
      cfg_in_reset = 1'b0;
      cfg_release_cycle = cycle;
      cfg_release_watch = 1'b1;
      cfg_edges_since_release = 0;
      if (readies)
        fail("AXI ready high in the cycle of cfg reset release");
    end else if (cfg_release_watch) begin
      if (cfg_edge[cycle]) begin
        cfg_edges_since_release++;
        if (cfg_edges_since_release == 1 && cycle - cfg_release_cycle != 4)
          fail($sformatf("first cfg_clk edge %0d core edges after cfg reset release, expected the fourth",
                         cycle - cfg_release_cycle));
      end else if (cycle - cfg_release_cycle == 4)
        fail("no cfg_clk edge on the fourth core edge after cfg reset release");
      if (cfg_edges_since_release < 2 && readies)
        fail("AXI ready high before the second cfg_clk edge after cfg reset release");
      if (cycle - cfg_release_cycle >= 8) begin
        cfg_release_watch = 1'b0;
        if (core_rst_n === 1'b1 && !core_release_watch && !core_in_reset) begin
          if (write_free && !(s_axi_awready === 1'b1 && s_axi_wready === 1'b1))
            fail("write readies not high 8 core cycles after cfg reset release");
          if (read_free && s_axi_arready !== 1'b1)
            fail("arready not high 8 core cycles after cfg reset release");
        end
      end
    end

    // cfg_clk alternates while it runs
    if (cfg_edge[cycle]) begin
      if (last_cfg_edge_cycle > 0 && !cfg_release_watch && cycle - last_cfg_edge_cycle != 2 &&
          cfg_edges_since_release != 1)
        fail($sformatf("cfg_clk edges %0d core edges apart", cycle - last_cfg_edge_cycle));
      last_cfg_edge_cycle = cycle;
    end
    if (cfg_rst_n === 1'b1 && !cfg_release_watch && !cfg_in_reset && cycle - last_cfg_edge_cycle > 2)
      fail("cfg_clk_out stopped while cfg reset is high");
  endfunction

  // Response timing and stability
  function automatic void check_responses();
    if (cfg_rst_n !== 1'b1)
      return;

    if (write_pending.size() > 0) begin
      if (s_axi_bvalid === 1'b1 && !bvalid_seen) begin
        bvalid_seen = 1'b1;
        if (cycle != write_due[0])
          fail($sformatf("bvalid rose at edge %0d, expected %0d", cycle, write_due[0]));
      end else if (s_axi_bvalid !== 1'b1 && bvalid_seen)
        fail("bvalid fell before the response was taken");
      else if (s_axi_bvalid !== 1'b1 && cycle > write_due[0] + 1)
        fail("bvalid missing after the write");
    end else if (s_axi_bvalid === 1'b1)
      fail("bvalid high with no write outstanding");

    if (read_pending >= 0) begin
      if (s_axi_rvalid === 1'b1 && !rvalid_seen) begin
        rvalid_seen = 1'b1;
        rdata_seen = s_axi_rdata;
        if (cycle != read_due)
          fail($sformatf("rvalid rose at edge %0d, expected %0d", cycle, read_due));
        read_log.push_back('{cycle, request[read_pending].addr, s_axi_rdata,
                             request[read_pending].exact, request[read_pending].tag, read_pending});
      end else if (s_axi_rvalid === 1'b1 && s_axi_rdata !== rdata_seen)
        fail("rdata changed while rvalid was high");
      else if (s_axi_rvalid !== 1'b1 && rvalid_seen)
        fail("rvalid fell before the data was taken");
      else if (s_axi_rvalid !== 1'b1 && cycle > read_due + 1)
        fail("rvalid missing after the read address");
    end else if (s_axi_rvalid === 1'b1)
      fail("rvalid high with no read outstanding");
  endfunction

  // Each lane block is 128 valid cycles with out_sob on the first
  function automatic void check_lane_structure(bit [7:0] valid_now, bit [7:0] sob_now,
                                               bit [511:0] data_now);
    for (int lane = 0; lane < 8; lane++) begin
      if (!valid_now[lane] && data_now[64 * lane +: 64] != 64'h0)
        fail($sformatf("lane %0d data nonzero while out_valid is low", lane));
      if (sob_now[lane] && !valid_now[lane])
        fail($sformatf("lane %0d out_sob without out_valid", lane));
      if (sob_now[lane]) begin
        if (lane_run[lane] != 0 && lane_run[lane] != BLOCK_CYCLES)
          fail($sformatf("lane %0d new block after %0d cycles", lane, lane_run[lane]));
        lane_run[lane] = 1;
      end else if (valid_now[lane]) begin
        if (lane_run[lane] == 0)
          fail($sformatf("lane %0d out_valid without out_sob", lane));
        else if (lane_run[lane] >= BLOCK_CYCLES)
          fail($sformatf("lane %0d block longer than %0d cycles", lane, BLOCK_CYCLES));
        lane_run[lane]++;
      end else begin
        if (lane_run[lane] != 0 && lane_run[lane] != BLOCK_CYCLES && core_rst_n === 1'b1)
          fail($sformatf("lane %0d block ended after %0d cycles", lane, lane_run[lane]));
        lane_run[lane] = 0;
      end
    end
    if (sob_now != 8'h00) begin
      if ((sob_now & ~valid_now) != 8'h00 || (valid_now & ~sob_now & ~lanes_running()) != 8'h00)
        fail("lanes did not start their blocks together");
    end
  endfunction

  function automatic bit [7:0] lanes_running();
    bit [7:0] running;
    for (int lane = 0; lane < 8; lane++)
      running[lane] = lane_run[lane] > 1;
    return running;
  endfunction

  // AXI4-Lite master, clocked from cfg_clk_out
  function automatic void axi_abort();
    if (write_current >= 0)
      request_aborted[write_current] = 1'b1;
    foreach (write_pending[index])
      request_aborted[write_pending[index]] = 1'b1;
    if (read_current >= 0)
      request_aborted[read_current] = 1'b1;
    if (read_pending >= 0)
      request_aborted[read_pending] = 1'b1;
    write_current = -1;
    write_pending.delete();
    write_due.delete();
    read_current = -1;
    read_pending = -1;
    bvalid_seen = 1'b0;
    rvalid_seen = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    idle_axi_lines();
  endfunction

  function automatic void idle_axi_lines();
    if (!s_axi_awvalid)
      s_axi_awaddr = 12'(idle32());
    if (!s_axi_wvalid) begin
      s_axi_wdata = idle32();
      s_axi_wstrb = 4'(idle32());
    end
    if (!s_axi_arvalid)
      s_axi_araddr = 12'(idle32());
  endfunction

  function automatic void start_write(int id);
    write_current = id;
    aw_done = 1'b0;
    w_done = 1'b0;
    aw_wait = request[id].address_delay;
    w_wait = request[id].data_delay;
  endfunction

  function automatic void start_read(int id);
    read_current = id;
    ar_wait = request[id].address_delay;
  endfunction

  function automatic void present_channels();
    s_axi_awvalid = 1'b0;
    if (write_current >= 0 && !aw_done) begin
      if (aw_wait == 0) begin
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = request[write_current].addr;
      end else
        aw_wait--;
    end
    s_axi_wvalid = 1'b0;
    if (write_current >= 0 && !w_done) begin
      if (w_wait == 0) begin
        s_axi_wvalid = 1'b1;
        s_axi_wdata = request[write_current].data;
        s_axi_wstrb = request[write_current].strb;
      end else
        w_wait--;
    end
    s_axi_arvalid = 1'b0;
    if (read_current >= 0) begin
      if (ar_wait == 0) begin
        s_axi_arvalid = 1'b1;
        s_axi_araddr = request[read_current].addr;
      end else
        ar_wait--;
    end
    idle_axi_lines();
  endfunction

  function automatic void axi_immediate();
    bit started;
    started = 1'b0;
    if (write_current < 0 && write_pending.size() == 0 && write_queue.size() > 0 &&
        request[write_queue[0]].immediate) begin
      start_write(write_queue.pop_front());
      started = 1'b1;
    end
    if (read_current < 0 && read_pending < 0 && read_queue.size() > 0 &&
        request[read_queue[0]].immediate) begin
      start_read(read_queue.pop_front());
      started = 1'b1;
    end
    if (started)
      present_channels();
  endfunction

  function automatic void axi_cfg_edge();
    bit aw_hs;
    bit w_hs;
    bit b_hs;
    bit ar_hs;
    bit r_hs;
    int id;
    int last;

    aw_hs = s_axi_awvalid && last_awready;
    w_hs = s_axi_wvalid && last_wready;
    b_hs = s_axi_bready && last_bvalid;
    ar_hs = s_axi_arvalid && last_arready;
    r_hs = s_axi_rready && last_rvalid;

    if (core_reset_low[cycle - 1] && (aw_hs || w_hs || ar_hs) && core_assert_cfg_edges > 2)
      fail("AXI transfer accepted after the second cfg_clk edge of a core reset");
    if ((aw_hs || w_hs) && write_pending.size() > (b_hs ? 1 : 0))
      fail("write address or data accepted before the previous response was taken");
    if (ar_hs && read_pending >= 0 && !r_hs)
      fail("read address accepted before the previous data was taken");

    // Responses
    if (b_hs && write_pending.size() > 0) begin
      id = write_pending.pop_front();
      void'(write_due.pop_front());
      request_done[id] = 1'b1;
      bvalid_seen = 1'b0;
      if (write_pending.size() > 0)
        b_wait = request[write_pending[0]].response_delay;
    end
    if (r_hs && read_pending >= 0) begin
      request_rdata[read_pending] = rdata_seen;
      request_done[read_pending] = 1'b1;
      read_pending = -1;
      rvalid_seen = 1'b0;
    end

    // Address and data
    if (write_current >= 0) begin
      if (aw_hs) begin
        aw_done = 1'b1;
        aw_handshake = cycle;
      end
      if (w_hs) begin
        w_done = 1'b1;
        w_handshake = cycle;
      end
      if (aw_done && w_done) begin
        last = aw_handshake > w_handshake ? aw_handshake : w_handshake;
        request_handshake[write_current] = last;
        write_log.push_back('{last + 2, last, request[write_current].addr,
                              request[write_current].data, request[write_current].strb});
        if (write_pending.size() == 0)
          b_wait = request[write_current].response_delay;
        write_pending.push_back(write_current);
        write_due.push_back(last + 4);
        write_current = -1;
      end
    end
    if (read_current >= 0 && ar_hs) begin
      request_handshake[read_current] = cycle;
      read_pending = read_current;
      read_due = cycle + 2;
      r_wait = request[read_current].response_delay;
      read_current = -1;
    end

    // Next requests
    if (write_current < 0 && write_queue.size() > 0 &&
        (write_pending.size() == 0 || request[write_queue[0]].early))
      start_write(write_queue.pop_front());
    if (read_current < 0 && read_queue.size() > 0 &&
        (read_pending < 0 || request[read_queue[0]].early))
      start_read(read_queue.pop_front());

    present_channels();

    // Response readies
    if (write_pending.size() > 0) begin
      if (b_wait == 0)
        s_axi_bready = 1'b1;
      else begin
        b_wait--;
        s_axi_bready = 1'b0;
      end
    end else
      s_axi_bready = 1'b0;
    if (read_pending >= 0) begin
      if (r_wait == 0)
        s_axi_rready = 1'b1;
      else begin
        r_wait--;
        s_axi_rready = 1'b0;
      end
    end else
      s_axi_rready = 1'b0;
  endfunction

  // Test-side tasks, which act a tenth of a period after an edge
  task automatic next_cycle();
    @(posedge core_clk);
    #(period_ns * 0.1);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) next_cycle();
  endtask

  function automatic int submit(axi_request_t item);
    int id;
    id = request.size();
    request.push_back(item);
    request_done.push_back(1'b0);
    request_aborted.push_back(1'b0);
    request_rdata.push_back(32'h0);
    request_handshake.push_back(-1);
    if (item.write)
      write_queue.push_back(id);
    else
      read_queue.push_back(id);
    return id;
  endfunction

  function automatic axi_request_t write_request(bit [11:0] addr, bit [31:0] data,
                                                 bit [3:0] strb = 4'hF);
    axi_request_t item;
    item = '{1'b1, addr, data, strb, 0, 0, 0, 1'b0, 1'b0, 1'b1, 0};
    return item;
  endfunction

  function automatic axi_request_t read_request(bit [11:0] addr, bit exact = 1'b1, int tag = 0);
    axi_request_t item;
    item = '{1'b0, addr, 32'h0, 4'h0, 0, 0, 0, 1'b0, 1'b0, exact, tag};
    return item;
  endfunction

  task automatic wait_request(int id);
    while (!request_done[id] && !request_aborted[id])
      next_cycle();
  endtask

  task automatic axi_write(bit [11:0] addr, bit [31:0] data, bit [3:0] strb = 4'hF);
    int id;
    id = submit(write_request(addr, data, strb));
    wait_request(id);
  endtask

  task automatic axi_read(bit [11:0] addr, output bit [31:0] data, input bit exact = 1'b1);
    int id;
    id = submit(read_request(addr, exact));
    wait_request(id);
    data = request_rdata[id];
  endtask

  // Edge whose frame is the first to use an apply done by write id
  function automatic int apply_edge(int id);
    return request_handshake[id] + 3;
  endfunction

  task automatic wait_axi_idle();
    while (write_queue.size() > 0 || read_queue.size() > 0 || write_current >= 0 ||
           read_current >= 0 || write_pending.size() > 0 || read_pending >= 0)
      next_cycle();
  endtask

  // Frames
  function automatic void push_frame(bit valid, bit mark, bit [127:0] data);
    frame_t item;
    item.valid = valid;
    item.mark = mark;
    item.data = data;
    frame_queue.push_back(item);
  endfunction

  function automatic void push_random_frames(int count, bit mark_first = 1'b0);
    for (int index = 0; index < count; index++)
      push_frame(1'b1, mark_first && index == 0, random_frame());
  endfunction

  function automatic void push_gap(int count);
    bit mark;
    for (int index = 0; index < count; index++) begin
      mark = rand32() % 2 == 0;
      push_frame(1'b0, mark, random_frame());
    end
  endfunction

  // Edge that captures the next frame pushed now
  function automatic int next_push_edge();
    return cycle + frame_queue.size() + 1;
  endfunction

  task automatic wait_frames();
    while (frame_queue.size() > 0)
      next_cycle();
  endtask

  // Settings
  function automatic bit [31:0] control_word(bit ingest, int phase, bit [7:0] lanes,
                                             bit apply = 1'b1);
    return {apply, 7'h00, lanes, 5'h00, 3'(phase), 7'h00, ingest};
  endfunction

  task automatic write_coefs(int values[COEF_COUNT]);
    int last;
    axi_request_t item;
    for (int index = 0; index < COEF_COUNT; index++) begin
      item = write_request(ADDR_COEF + 12'(4 * index), 32'(values[index] & 9'h1FF));
      item.early = 1'b1;
      last = submit(item);
    end
    wait_request(last);
  endtask

  // Write CONTROL with apply and give the first edge that uses it
  task automatic apply_control(bit ingest, int phase, bit [7:0] lanes, output int edge_index);
    int id;
    id = submit(write_request(ADDR_CONTROL, control_word(ingest, phase, lanes)));
    wait_request(id);
    edge_index = apply_edge(id);
  endtask

  task automatic configure(int values[COEF_COUNT], bit ingest, int phase, bit [7:0] lanes);
    int edge_index;
    write_coefs(values);
    apply_control(ingest, phase, lanes, edge_index);
  endtask

  function automatic void random_coefs(output int values[COEF_COUNT]);
    for (int index = 0; index < COEF_COUNT; index++)
      values[index] = rand_range(-256, 255);
  endfunction

  // Equal taps, so every branch has the same gain
  function automatic void flat_coefs(output int values[COEF_COUNT]);
    for (int index = 0; index < COEF_COUNT; index++)
      values[index] = 256 / TAPS;
  endfunction

  // Resets, driven 0.4 of a period after an edge, clear of the falling edge
  task automatic pulse_reset(bit core, bit cfg, int length);
    #(period_ns * 0.3);
    if (core)
      core_rst_n = 1'b0;
    if (cfg)
      cfg_rst_n = 1'b0;
    wait_cycles(length);
    #(period_ns * 0.3);
    if (core)
      core_rst_n = 1'b1;
    if (cfg)
      cfg_rst_n = 1'b1;
    #(period_ns * 0.1);
  endtask

  // Wait out the pipeline and any block being sent
  task automatic drain();
    wait_frames();
    wait_axi_idle();
    wait_cycles(READY_TO_START + BLOCK_CYCLES + 8);
  endtask

  `include "tb/shama_pfb_tests.svh"
  `include "tb/shama_pfb_check.svh"

  // Run
  initial begin : main
    run();
  end

  task automatic run();
    period_ns = read_period();
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    test_rng = 32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B);
    if (test_rng == 0)
      test_rng = 32'h1;
    idle_rng = test_rng ^ 32'h5bd1_e995;
    void'(rand32());

    cycle = 0;
    errors = 0;
    printed_errors = 0;
    initial_reset_done = 1'b0;
    run_finished = 1'b0;
    cycle_limit = 40000;
    write_current = -1;
    read_current = -1;
    read_pending = -1;
    last_cfg_edge_cycle = 0;
    core_release_watch = 1'b0;
    cfg_release_watch = 1'b0;
    blocks_checked = 0;
    reads_checked = 0;
    reads_partial = 0;
    samples_checked = 0;
    expect_blocks = 0;
    expect_lane_blocks = 0;
    expect_marker_timing = 0;
    last_cfg_clk = 1'b0;
    last_awready = 1'b0;
    last_wready = 1'b0;
    last_arready = 1'b0;
    last_bvalid = 1'b0;
    last_rvalid = 1'b0;
    aw_done = 1'b0;
    w_done = 1'b0;
    bvalid_seen = 1'b0;
    rvalid_seen = 1'b0;
    b_wait = 0;
    r_wait = 0;
    core_in_reset = 1'b1;
    core_assert_cfg_edges = 2;
    cfg_in_reset = 1'b1;
    cfg_assert_cycle = 0;
    cfg_extra_edge = 1'b1;
    last_core_edge_time = 0;
    for (int lane = 0; lane < 8; lane++) begin
      lane_run[lane] = 0;
      lane_blocks_checked[lane] = 0;
    end

    // Index 0 of the records stands for the time before the first edge
    frame_valid.push_back(1'b0);
    frame_mark.push_back(1'b0);
    frame_data.push_back('0);
    frame_valid.push_back(1'b0);
    frame_mark.push_back(1'b0);
    frame_data.push_back('0);
    core_reset_low.push_back(1'b1);
    cfg_reset_low.push_back(1'b1);
    cfg_edge.push_back(1'b0);
    seen_valid.push_back(8'h00);
    seen_sob.push_back(8'h00);
    seen_data.push_back('0);

    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    in_valid = 1'b0;
    in_mark = 1'b0;
    in_data = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 16'h0000;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    s_axi_awaddr = 12'h000;
    s_axi_wdata = 32'h0;
    s_axi_wstrb = 4'h0;
    s_axi_araddr = 12'h000;

    $display("test %s, seed %0d, core_clk period %0.3f ns", test_name, seed, period_ns);

    // Show the start state, which nothing is judged on
    #(period_ns * 0.2);
    $display("before the first edge: cfg_clk_out %b, out_valid %b, s_axi_bvalid %b", cfg_clk_out,
             out_valid, s_axi_bvalid);

    // Take both resets together at the start
    wait_cycles(8);
    initial_reset_done = 1'b1;
    #(period_ns * 0.4);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    #(period_ns * 0.1);
    wait_cycles(12);

    case (test_name)
      "workload":   test_workload();
      "gaps":       test_gaps();
      "markers":    test_markers();
      "phase":      test_phase();
      "apply":      test_apply();
      "saturation": test_saturation();
      "axi":        test_axi();
      "tone":       test_tone();
      "resets":     test_resets();
      "reset_sweep": test_reset_sweep();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    drain();
    finish_run();
  endtask

  task automatic finish_run();
    if (run_finished)
      return;
    run_finished = 1'b1;
    $display("checking %0d cycles against the model", cycle);
    check_run();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("shama_pfb_tb: %0d errors", errors);
    end
    $finish;
  endtask

endmodule
