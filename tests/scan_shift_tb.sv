// Shama-PFB scan shift test

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real PERIOD_NS = 10.0;
  localparam int RANDOM_CYCLES = 2 * CHAIN_LONGEST + 37;
  localparam int CONSTANT_CYCLES = CHAIN_LONGEST + 8;
  localparam int CYCLES = RANDOM_CYCLES + 2 * CONSTANT_CYCLES + CHAIN_LONGEST + 8;
  localparam int LONGEST_DELAY = 2 * CHAIN_LONGEST;

  `include "tb/shama_pfb_ports.svh"

  // Pattern sent and bits seen, by chain and cycle
  logic sent [CHAIN_COUNT][CYCLES];
  logic seen [CHAIN_COUNT][CYCLES];
  logic [30:0] lfsr [CHAIN_COUNT];
  int errors;

  // Draw the next bit of a chain's PRBS31
  function automatic logic next_bit(int chain);
    logic bit_out = lfsr[chain][30] ^ lfsr[chain][27];
    lfsr[chain] = {lfsr[chain][29:0], bit_out};
    return bit_out;
  endfunction

  // Fit a delay and inversion to what a chain gave, or return -1
  function automatic int measured_delay(int chain, output logic inversion);
    for (int delay = 1; delay <= LONGEST_DELAY; delay++)
      for (int flip = 0; flip < 2; flip++) begin
        bit fits = 1;
        for (int cycle = delay; cycle < CYCLES && fits; cycle++)
          fits = seen[chain][cycle] === (sent[chain][cycle - delay] ^ flip[0]);
        if (fits) begin
          inversion = flip[0];
          return delay;
        end
      end
    inversion = 1'bx;
    return -1;
  endfunction

  initial begin
    core_clk = 1'b0;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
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
    scan_en = 1'b1;
    scan_mode = 1'b1;
    scan_in = '0;
    errors = 0;
    $timeformat(-9, 1, " ns", 0);
    for (int chain = 0; chain < CHAIN_COUNT; chain++)
      lfsr[chain] = 31'h2545_F491 ^ (31'(chain) * 31'h0137_9AC5) | 31'd1;
    if (CHAIN_COUNT != $bits(scan_in))
      $fatal(1, "scan shift: the table has %0d chains, the design %0d", CHAIN_COUNT, $bits(scan_in));
    $display("scan shift: %0d chains of up to %0d flops, %0d cycles at %0.1f ns", CHAIN_COUNT, CHAIN_LONGEST,
             CYCLES, PERIOD_NS);
  end

  // Run the clock once the modes are set
  initial begin
    #(2 * PERIOD_NS);
    forever #(PERIOD_NS / 2) core_clk = ~core_clk;
  end

  // Watchdog
  initial begin
    #((CYCLES + 20) * PERIOD_NS);
    $fatal(1, "scan shift: watchdog at %0t", $realtime);
  end

  // Sample scan_out at each falling edge, then drive the next bit
  // The falling edge is half a period from any flop's edge, so a zero-delay
  // netlist has settled and the flops see a steady scan_in.
  initial begin
    @(negedge core_clk);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if (cycle == 0)
        $display("scan shift: random pattern, %0d cycles", RANDOM_CYCLES);
      else if (cycle == RANDOM_CYCLES)
        $display("scan shift: all zeros, %0d cycles", CONSTANT_CYCLES);
      else if (cycle == RANDOM_CYCLES + CONSTANT_CYCLES)
        $display("scan shift: all ones, %0d cycles", CONSTANT_CYCLES);
      else if (cycle == RANDOM_CYCLES + 2 * CONSTANT_CYCLES)
        $display("scan shift: random flush, %0d cycles", CYCLES - cycle);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        logic value;
        seen[chain][cycle] = scan_out[chain];
        if (cycle < RANDOM_CYCLES || cycle >= RANDOM_CYCLES + 2 * CONSTANT_CYCLES)
          value = next_bit(chain);
        else
          value = cycle >= RANDOM_CYCLES + CONSTANT_CYCLES;
        sent[chain][cycle] = value;
        scan_in[chain] = value;
      end
      @(negedge core_clk);
    end
    check();
  end

  // Compare every chain with its report
  task automatic check();
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      int length = CHAIN_LENGTH[chain];
      logic inversion = CHAIN_INVERTED[chain];
      int mismatches = 0;
      int unknowns = 0;
      int delay;
      logic measured_inversion;

      // Check each bit after the chain has filled
      for (int cycle = length; cycle < CYCLES; cycle++) begin
        logic expected = sent[chain][cycle - length] ^ inversion;
        if ($isunknown(seen[chain][cycle])) begin
          if (unknowns++ < 3)
            $display("scan shift: chain %0d cycle %0d: scan_out is %b", chain, cycle, seen[chain][cycle]);
        end else if (seen[chain][cycle] !== expected) begin
          if (mismatches++ < 3)
            $display("scan shift: chain %0d cycle %0d: scan_out %b, expected %b (bit sent at cycle %0d)",
                     chain, cycle, seen[chain][cycle], expected, cycle - length);
        end
      end

      // Measure the chain
      delay = measured_delay(chain, measured_inversion);
      if (delay < 0) begin
        $display("scan shift: chain %0d FAIL: no length up to %0d fits, report says %0d%s", chain,
                 LONGEST_DELAY, length, inversion ? " inverted" : "");
        errors++;
      end else if (delay != length || measured_inversion !== inversion) begin
        $display("scan shift: chain %0d FAIL: measured %0d flops%s, report says %0d%s", chain, delay,
                 measured_inversion ? " inverted" : "", length, inversion ? " inverted" : "");
        errors++;
      end
      if (mismatches || unknowns) begin
        $display("scan shift: chain %0d FAIL: %0d mismatches and %0d unknown bits in %0d checked", chain,
                 mismatches, unknowns, CYCLES - length);
        errors++;
      end else if (delay == length && measured_inversion === inversion) begin
        $display("scan shift: chain %0d pass: %0d flops%s, %0d bits checked", chain, length,
                 inversion ? " inverted" : "", CYCLES - length);
      end
    end

    if (errors) begin
      $display("SCAN SHIFT FAIL");
      $error("scan shift: %0d failures", errors);
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  endtask

endmodule
