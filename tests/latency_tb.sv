// Shama-PFB input to SRAM latency test

`timescale 1ns/1ps

module latency_tb;

  localparam real PERIOD_NS = 0.909;
  localparam int WORDS_APART = 4;
  localparam int SPACING = 4 * WORDS_APART;

  `include "tb/shama_pfb_ports.svh"

  // Hold scan off
  initial begin
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 16'h0000;
  end

  int cycle;
  int errors;
  int limit;

  // Clock, with the edge count raised ahead of each rising edge
  initial begin
    core_clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      cycle = cycle + 1;
      core_clk = 1'b1;
      #(PERIOD_NS / 2.0);
      core_clk = 1'b0;
    end
  end

  task automatic next_cycle();
    @(posedge core_clk);
    #(PERIOD_NS * 0.25);
  endtask

  // Write one register as the control fabric does, from cfg_clk_out edges
  task automatic axi_write(bit [11:0] addr, bit [31:0] data);
    bit address_taken;
    bit data_taken;
    bit aw_ready;
    bit w_ready;
    bit b_valid;
    int waited;
    while (cfg_clk_out !== 1'b1)
      next_cycle();
    s_axi_awaddr = addr;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    address_taken = 1'b0;
    data_taken = 1'b0;
    waited = 0;
    while (waited < 100) begin
      #(PERIOD_NS * 0.5);
      aw_ready = s_axi_awready === 1'b1;
      w_ready = s_axi_wready === 1'b1;
      b_valid = s_axi_bvalid === 1'b1;
      next_cycle();
      waited++;
      if (cfg_clk_out !== 1'b1)
        continue;
      if (address_taken && data_taken && b_valid)
        break;
      if (aw_ready && s_axi_awvalid) begin
        address_taken = 1'b1;
        s_axi_awvalid = 1'b0;
      end
      if (w_ready && s_axi_wvalid) begin
        data_taken = 1'b1;
        s_axi_wvalid = 1'b0;
      end
    end
    s_axi_bready = 1'b0;
    if (waited >= 100) begin
      $display("ERROR: write of %03h got no response", addr);
      errors++;
    end
  endtask

  // SRAM writes seen on each macro: the core edge and the word
  int write_edge[8][$];
  bit [127:0] write_word[8][$];

  // LATENCY_LATE_WRITE makes the test's own record of each write one edge
  // late, to show that the limit trips.
`ifdef LATENCY_LATE_WRITE
  localparam int RECORD_LAG = 1;
`else
  localparam int RECORD_LAG = 0;
`endif

  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : watch
      always @(posedge dut.subcarrier[k].u_subcarrier.u_sram.u_macro.clk)
        if (dut.subcarrier[k].u_subcarrier.u_sram.u_macro.ce_in === 1'b1 &&
            dut.subcarrier[k].u_subcarrier.u_sram.u_macro.we_in === 1'b1) begin
          write_edge[k].push_back(cycle + RECORD_LAG);
          write_word[k].push_back(dut.subcarrier[k].u_subcarrier.u_sram.u_macro.wd_in);
        end
    end
  endgenerate

  // Frames driven at a quarter period are captured on the next edge
  task automatic drive_frame(bit valid, bit mark, bit [127:0] data, output int capture_edge);
    in_valid = valid;
    in_mark = mark;
    in_data = data;
    capture_edge = cycle + 1;
    next_cycle();
  endtask

  // First write after the capture whose first sample is nonzero
  function automatic int latency_of(int capture_edge, output int macros_seen);
    int latency;
    int found;
    latency = -1;
    macros_seen = 0;
    for (int macro = 0; macro < 8; macro++) begin
      found = -1;
      for (int index = 0; index < write_edge[macro].size(); index++)
        if (write_edge[macro][index] > capture_edge && found < 0 &&
            write_word[macro][index][31:0] != 32'h0) begin
          found = write_edge[macro][index] - capture_edge;
          if (write_word[macro][index][127:32] != 96'h0) begin
            $display("ERROR: macro %0d word at edge %0d holds more than the impulse", macro,
                     write_edge[macro][index]);
            errors++;
          end
        end
      if (found >= 0) begin
        macros_seen++;
        if (found > latency)
          latency = found;
      end
    end
    return latency;
  endfunction

  initial begin : main
    int capture_edge;
    int marker_edge;
    int impulse_capture[8];
    int latency;
    int macros_seen;
    int worst;
    int worst_sample;
    int position;
    int expected;
    string figures;

    cycle = 0;
    errors = 0;
    if (!$value$plusargs("limit=%d", limit))
      limit = 13;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    in_valid = 1'b0;
    in_mark = 1'b0;
    in_data = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    s_axi_awaddr = 12'h000;
    s_axi_wdata = 32'h0;
    s_axi_wstrb = 4'h0;
    s_axi_araddr = 12'h000;
    $display("latency: limit %0d edges", limit);

    // Reset, then tap 0 of every branch at 16 so the branch output is its input
    repeat (8) next_cycle();
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (12) next_cycle();
    for (int p = 0; p < 8; p++)
      axi_write(12'h100 + 12'(4 * p), 32'd16);

    for (int phase = 0; phase < 8; phase++) begin
      axi_write(12'h004, {1'b1, 7'h00, 8'hFF, 5'h00, 3'(phase), 7'h00, 1'b1});
      repeat (4) next_cycle();
      for (int slot = 0; slot < 8; slot++)
        write_edge[slot].delete();
      for (int slot = 0; slot < 8; slot++)
        write_word[slot].delete();

      // Back-to-back frames from a marker, with one impulse on sample i of
      // the frame whose sample reaches the first slot of a word
      drive_frame(1'b1, 1'b1, '0, marker_edge);
      for (int frame = 1; frame <= 9 * SPACING; frame++) begin
        bit [127:0] data;
        data = '0;
        for (int i = 0; i < 8; i++) begin
          // Samples i >= 8 - phase are carried to the next frame
          position = SPACING * (i + 1) - (i >= 8 - phase ? 1 : 0);
          if (frame == position)
            data[16 * i +: 8] = 8'd64;
        end
        drive_frame(1'b1, 1'b0, data, capture_edge);
        for (int i = 0; i < 8; i++)
          if (frame == SPACING * (i + 1) - (i >= 8 - phase ? 1 : 0))
            impulse_capture[i] = capture_edge;
      end
      drive_frame(1'b0, 1'b0, '0, capture_edge);
      repeat (40) next_cycle();

      // Measure each sample
      worst = -1;
      worst_sample = -1;
      figures = "";
      for (int i = 0; i < 8; i++) begin
        latency = latency_of(impulse_capture[i], macros_seen);
        figures = {figures, $sformatf(" %0d", latency)};
        expected = i >= 8 - phase ? 13 : 12;
        if (macros_seen != 8) begin
          $display("ERROR: phase %0d sample %0d reached %0d of 8 SRAMs", phase, i, macros_seen);
          errors++;
        end else if (latency != expected) begin
          $display("ERROR: phase %0d sample %0d took %0d edges, the interface page gives %0d",
                   phase, i, latency, expected);
          errors++;
        end
        if (latency > worst) begin
          worst = latency;
          worst_sample = i;
        end
      end
      $display("latency: phase %0d, samples 0 to 7:%s, worst %0d edges (sample %0d)", phase,
               figures, worst, worst_sample);
      if (worst > limit) begin
        $display("ERROR: phase %0d latency %0d above %0d", phase, worst, limit);
        errors++;
      end
    end

    if (errors == 0)
      $display("LATENCY PASS");
    else begin
      $display("LATENCY FAIL: %0d errors", errors);
      $error("latency_tb: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(PERIOD_NS * 20000);
    $display("LATENCY FAIL: watchdog");
    $error("latency_tb: watchdog");
    $finish;
  end

endmodule
