Sign-off report excerpt
=======================

The verdict lines and figures of the whole sign-off run r2 (``make signoff
SIGNOFF_OPTIONS=--record``), copied from the command's log.

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 26 s
    PASS  size         2 of 2 items passed, 32 s
    PASS  structure    7 of 7 items passed, 33 s
    PASS  grid         7 of 7 items passed, 40 s
    PASS  design       14 of 14 items passed, 59 s
    PASS  crossings    4 of 4 items passed, 104 s
    PASS  parasitics   3 of 3 items passed, 131 s
    PASS  electrical   13 of 13 items passed, 132 s
    PASS  slack        42 of 42 items passed, 134 s
    PASS  corners      11 of 11 items passed, 137 s
    PASS  lvs          7 of 7 items passed, 200 s
    PASS  equiv        6 of 6 items passed, 223 s
    PASS  macros       7 of 7 items passed, 229 s
    PASS  rtl          6 of 6 items passed, 343 s
    PASS  exceptions   3 of 3 items passed, 370 s
    PASS  constrained  19 of 19 items passed, 370 s
    PASS  clocks       13 of 13 items passed, 370 s
    PASS  sdc          20 of 20 items passed, 371 s
    PASS  power        3 of 3 items passed, 427 s
    PASS  bench        13 of 13 items passed, 433 s
    PASS  coverage     3 of 3 items passed, 434 s
    PASS  routing      6 of 6 items passed, 522 s
    PASS  gatesim      20 of 20 items passed, 554 s
    PASS  ir           2 of 2 items passed, 582 s
    PASS  mutants      2 of 2 items passed, 777 s
    PASS  drc          3 of 3 items passed, 796 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_frames_per_cycle=1 bench_cycles=2111 synth_cells=42614 die_area_um2=36280 core_area_um2=34647 cell_area_um2=7665.3 wire_length_um=3.6877e+05 power_mw=69.236 period_ns=0.909 setup_slack_ns=0.01816 hold_slack_ns=0.015175 timed_endpoints=35641 exceptions=6 excepted_endpoints=32 max_delays_ns=10.909
    SIGNOFF PASS shama_pfb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
