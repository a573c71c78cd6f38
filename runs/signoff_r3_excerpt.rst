Sign-off run r3, verdict lines
==============================

The lines below are the verdict and note lines of ``make signoff SIGNOFF_OPTIONS=--record`` on commit
``a0b10a8``, with the bench changes that were then committed as ``fd4eaff`` in
the working tree, as the sign-off command printed them.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 27 s
    PASS  size         2 of 2 items passed, 32 s
            note: the design has 42569 of the 104000 cells planned
    PASS  structure    7 of 7 items passed, 35 s
            note: latches that are listed: 1
            note: constant outputs that are listed: 4
            note: unread inputs that are listed: 11
    PASS  grid         7 of 7 items passed, 45 s
    PASS  design       14 of 14 items passed, 60 s
    PASS  crossings    4 of 4 items passed, 104 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: listed with a reason, and not verified: other/core_rst_n
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  macros       7 of 7 items passed, 141 s
    PASS  equiv        6 of 6 items passed, 147 s
            note: compared only with scan_en = 0, scan_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
    PASS  parasitics   3 of 3 items passed, 148 s
    PASS  electrical   13 of 13 items passed, 149 s
            note: neither Liberty nor the SDC limits fanout
    PASS  slack        42 of 42 items passed, 151 s
            note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
    PASS  corners      11 of 11 items passed, 154 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  lvs          7 of 7 items passed, 202 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  bench        14 of 14 items passed, 319 s
    PASS  routing      6 of 6 items passed, 370 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  coverage     3 of 3 items passed, 386 s
            note: 12 points in constant functions, or in code that constants switch off, are not counted
    PASS  rtl          6 of 6 items passed, 448 s
            note: compared only with scan_en = 0, scan_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
    PASS  power        3 of 3 items passed, 477 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  exceptions   3 of 3 items passed, 501 s
    PASS  constrained  19 of 19 items passed, 502 s
            note: timed by set_max_delay alone, with no port budget: cfg_rst_n, core_rst_n
    PASS  clocks       13 of 13 items passed, 502 s
    PASS  sdc          20 of 20 items passed, 502 s
    PASS  gatesim      22 of 22 items passed, 542 s
    PASS  ir           2 of 2 items passed, 570 s
            note: static, with ideal supplies: VDD over its 8 pin shapes on M9; VSS over its 9 pin shapes on M9
    PASS  mutants      2 of 2 items passed, 692 s
            note: all: set aside by rule, without proof, and redrawn: 23. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: control: set aside by rule, without proof, and redrawn: 90. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
    PASS  drc          3 of 3 items passed, 699 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
            note: the deck ran on 76 of the die's 378 windows; --seed draws others
            note: 27080 markers lie in 14 rules that stock blocks break too, and are not judged
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS shama_pfb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks after it. The clock report and the Vt census of the
same final database had passed just before the run, so make kept their
results, which are added here from their reports::

    signoff: whole run, log in build/signoff/shama_pfb.log
    latency: limit 13 edges
    latency: phase 0, samples 0 to 7: 12 12 12 12 12 12 12 12, worst 12 edges (sample 0)
    latency: phase 1, samples 0 to 7: 12 12 12 12 12 12 12 13, worst 13 edges (sample 7)
    latency: phase 2, samples 0 to 7: 12 12 12 12 12 12 13 13, worst 13 edges (sample 6)
    latency: phase 3, samples 0 to 7: 12 12 12 12 12 13 13 13, worst 13 edges (sample 5)
    latency: phase 4, samples 0 to 7: 12 12 12 12 13 13 13 13, worst 13 edges (sample 4)
    latency: phase 5, samples 0 to 7: 12 12 12 13 13 13 13 13, worst 13 edges (sample 3)
    latency: phase 6, samples 0 to 7: 12 12 13 13 13 13 13 13, worst 13 edges (sample 2)
    latency: phase 7, samples 0 to 7: 12 13 13 13 13 13 13 13, worst 13 edges (sample 1)
    latency: pass
    floorplan check of build/shama_pfb/3_place.odb
    floorplan check: pass, 7 of 7 items
    check floorplan: fault pin fails pins, as it must
    check floorplan: fault macro fails halo, macros, as it must
    check floorplan: fault halo fails halo, as it must
    check floorplan: fault flop fails scan, as it must
    check floorplan: fault outline fails outline, pins, as it must
    scan shift: pass in 0.9 s
    scan shift: fault si_within fails with "chain 3 FAIL: measured 250 flops, report says 500", as it must
    scan shift: fault si_across fails with "chain 9 FAIL: no length up to 1000 fits, report says 499 inverted", as it must
    scan shift: fault report fails with "chain 3 has 500 flops in the order file, 499 in the report", as it must
    reset x unknown_cycles=0: pass in 0.3 s
    reset x unknown_cycles=3: pass in 0.3 s
    reset x: fault valid_hold fails with "at 0.796 ns, edge 1: out_valid is unknown (0000000x)", as it must
    core_clk    7523     241.3     262.7     281.0      39.7       350.0      80.0  branch\[4\].u_branch/branch_out\[1\]$_SDFF_PP0_/CLK
    cfg_clk      482     251.5     263.5     271.1      19.6       420.0      80.0  u_regs.clear_mask\[16\]$_DFF_P_/CLK
    clock report SS: pass
    core_clk    7523     180.3     191.7     205.9      25.6       350.0      80.0  branch\[4\].u_branch/branch_out\[1\]$_SDFF_PP0_/CLK
    cfg_clk      482     183.0     189.5     194.9      11.9       420.0      80.0  u_regs.coef\[22\].stored.value\[0\]$_DFFE_PP_/CLK
    clock report TT: pass
    core_clk    7523     142.2     152.5     165.9      23.7       350.0      80.0  subcarrier\[6\].u_subcarrier.u_sram.u_macro/clk
    cfg_clk      482     144.2     149.3     153.9       9.7       420.0      80.0  u_regs.coef\[6\].stored.value\[2\]$_DFFE_PP_/CLK
    clock report FF: pass
    Vt census of 50660 cells: R 78.3% L 20.9% SL 0.8%
    vt census: pass (SLVT at most 35%, RVT at least 30%)
    signoff: 0 of 7 failed
