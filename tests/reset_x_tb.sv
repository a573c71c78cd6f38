// Shama-PFB reset from an unknown state

`timescale 1ns/1ps

module reset_x_tb;

  localparam real PERIOD_NS = 0.909;

  `include "tb/shama_pfb_ports.svh"

  // Run settings
  // unknown_cycles clocks the unknown state with both resets high before they
  // are asserted. At 0 the resets are low from time zero. clock_edges is the
  // number of core_clk edges after assertion on which cfg_clk_out may still
  // pass a pulse, 2 in version 0x04, where the divider stops from its flop.
  int unknown_cycles;
  int reset_cycles;
  int after_cycles;
  int clock_edges;

  // Progress of the run, in core_clk rising edges
  int edge_count;
  int assert_edge;
  int release_edge;
  bit asserted;
  bit released;

  // What is judged so far
  bit judge_axi;
  bit judge_clock;
  bit judge_lanes;
  int errors;
  int first_rise;

  initial begin
    if (!$value$plusargs("unknown_cycles=%d", unknown_cycles)) unknown_cycles = 0;
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 4;
    if (!$value$plusargs("after_cycles=%d", after_cycles)) after_cycles = 40;
    if (!$value$plusargs("clock_edges=%d", clock_edges)) clock_edges = 0;
    core_clk = 1'b0;
    core_rst_n = unknown_cycles ? 1'b1 : 1'b0;
    cfg_rst_n = core_rst_n;
    in_data = '0;
    in_valid = 1'b0;
    in_mark = 1'b0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    edge_count = 0;
    asserted = unknown_cycles == 0;
    assert_edge = 0;
    released = 0;
    release_edge = 0;
    errors = 0;
    first_rise = -1;
    $timeformat(-9, 3, " ns", 0);
    $display("reset x: %0d cycles unknown, resets low for %0d cycles, %0d cycles after release, period %0.3f ns",
             unknown_cycles, reset_cycles, after_cycles, PERIOD_NS);
    if (clock_edges)
      $display("reset x: cfg_clk_out may pass a pulse on %0d edges after assertion", clock_edges);
  end

  always #(PERIOD_NS / 2) core_clk = ~core_clk;

  always @(posedge core_clk) edge_count <= edge_count + 1;

  // Watchdog
  initial begin
    #((unknown_cycles + reset_cycles + after_cycles + 20) * PERIOD_NS);
    $fatal(1, "reset x: watchdog at %0t", $realtime);
  end

  // Assert and release both resets a quarter period after an edge
  initial begin
    if (unknown_cycles) begin
      repeat (unknown_cycles) @(posedge core_clk);
      #(PERIOD_NS / 4);
      core_rst_n = 1'b0;
      cfg_rst_n = 1'b0;
      assert_edge = edge_count;
      asserted = 1;
      $display("reset x: both resets asserted after edge %0d", assert_edge);
    end
    repeat (reset_cycles) @(posedge core_clk);
    #(PERIOD_NS / 4);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    release_edge = edge_count;
    released = 1;
    $display("reset x: both resets released after edge %0d", release_edge);
    repeat (after_cycles) @(posedge core_clk);
    #(PERIOD_NS / 2);
    finish_run();
  end

  // Report a failed check, the first few in full
  task automatic fail(string what);
    if (errors++ < 20)
      $display("reset x: FAIL at %0t, edge %0d: %s", $realtime, edge_count, what);
  endtask

  task automatic expect_value(string name, logic [511:0] value, logic [511:0] expected, int width);
    logic [511:0] mask = (width == 512) ? '1 : ((512'd1 << width) - 1);
    string shown = "";
    if (width > 16)
      shown = $sformatf("%h", value & mask);
    else
      for (int bit_index = width - 1; bit_index >= 0; bit_index--)
        shown = {shown, $sformatf("%b", value[bit_index])};
    if ($isunknown(value & mask))
      fail($sformatf("%s is unknown (%s)", name, shown));
    else if ((value & mask) !== (expected & mask))
      fail($sformatf("%s is %s, expected %0h", name, shown, expected & mask));
  endtask

  task automatic expect_known(string name, logic value);
    if ($isunknown(value))
      fail($sformatf("%s is %b", name, value));
  endtask

  // Check the outputs at one sample
  // The AXI4-Lite readies and valids are judged from the first sample after
  // assertion, because the synchronized resets gate them at once. cfg_clk_out
  // is judged from the first low phase after assertion and clock_edges rising
  // edges, when its gate's latch has taken the cleared enable, and the lane
  // outputs from the first rising edge after assertion, which clears their
  // port registers.
  task automatic sample(bit clock_high);
    int since_assert = edge_count - assert_edge;
    int since_release = released ? edge_count - release_edge : -1;

    if (asserted && !judge_axi) begin
      judge_axi = 1;
      $display("reset x: AXI4-Lite readies and valids judged from %0t, after %0d rising edges", $realtime,
               edge_count);
    end
    if (asserted && !clock_high && since_assert >= clock_edges && !judge_clock) begin
      judge_clock = 1;
      $display("reset x: cfg_clk_out judged from %0t, in the low phase after %0d rising edges", $realtime,
               edge_count);
    end
    if (asserted && since_assert >= 1 && !judge_lanes) begin
      judge_lanes = 1;
      $display("reset x: out_valid, out_sob and out_data judged from %0t, after %0d rising edges", $realtime,
               edge_count);
    end

    // Readies low until the second cfg_clk edge after release, high within 8 cycles
    if (judge_axi) begin
      logic ready_expected = since_release >= 8;
      if (since_release <= 5 || since_release >= 8) begin
        expect_value("s_axi_awready", s_axi_awready, ready_expected, 1);
        expect_value("s_axi_wready", s_axi_wready, ready_expected, 1);
        expect_value("s_axi_arready", s_axi_arready, ready_expected, 1);
      end else begin
        expect_known("s_axi_awready", s_axi_awready);
        expect_known("s_axi_wready", s_axi_wready);
        expect_known("s_axi_arready", s_axi_arready);
      end
      expect_value("s_axi_bvalid", s_axi_bvalid, 0, 1);
      expect_value("s_axi_rvalid", s_axi_rvalid, 0, 1);
      expect_value("s_axi_bresp", s_axi_bresp, 0, 2);
      expect_value("s_axi_rresp", s_axi_rresp, 0, 2);
    end

    // cfg_clk_out stopped until the fourth core_clk edge after release, then every other edge
    if (judge_clock) begin
      logic clock_expected = clock_high && since_release >= 4 && (since_release - 4) % 2 == 0;
      expect_value("cfg_clk_out", cfg_clk_out, clock_expected, 1);
      if (cfg_clk_out === 1'b1 && first_rise < 0) begin
        first_rise = since_release;
        $display("reset x: first cfg_clk_out pulse on edge %0d after release", first_rise);
      end
    end

    // No block starts, since in_valid stays low
    if (judge_lanes) begin
      expect_value("out_valid", out_valid, 0, 8);
      expect_value("out_sob", out_sob, 0, 8);
      expect_value("out_data", out_data, 0, 512);
    end
  endtask

  initial begin
    #(3 * PERIOD_NS / 8);
    sample(0);
    forever begin
      @(posedge core_clk);
      #(3 * PERIOD_NS / 8);
      sample(1);
      #(PERIOD_NS / 2);
      sample(0);
    end
  end

  // Catch an unknown control output between samples
  always @(s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid)
    if (judge_axi && $isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
      fail($sformatf("an AXI4-Lite ready or valid went unknown (%b)",
                     {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}));

  always @(cfg_clk_out)
    if (judge_clock && $isunknown(cfg_clk_out))
      fail("cfg_clk_out went unknown");

  always @(out_valid, out_sob)
    if (judge_lanes && $isunknown({out_valid, out_sob}))
      fail($sformatf("out_valid or out_sob went unknown (%b %b)", out_valid, out_sob));

  task automatic finish_run();
    if (first_rise != 4) begin
      $display("reset x: FAIL: the first cfg_clk_out pulse came on edge %0d after release, not 4", first_rise);
      errors++;
    end
    if (errors) begin
      $display("reset x: %0d failed checks", errors);
      $display("RESET X FAIL");
      $error("reset x: %0d failed checks", errors);
    end else begin
      $display("RESET X PASS");
    end
    $finish;
  endtask

endmodule
