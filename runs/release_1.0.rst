Release 1.0
===========

Release 1.0 is commit ``a9b3f3c`` on main. It was built from a clean
checkout of that commit, with an empty build folder, by::

    make signoff SIGNOFF_OPTIONS=--release
    make handoff

The first command rebuilt the block from the RTL (synthesis, floorplan, grid,
placement, scan, tree, routing, Vt recovery, ECO, final database, extraction
and GDS), ran the whole sign-off with the release bars, under which an open
item fails, and then the project's own checks. The final DEF came out byte for
byte the same as that of run r3, so every figure of r3 holds for the release.
The sign-off command ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        42 of 42 items passed, 205 s
    PASS  drc          3 of 3 items passed, 801 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS shama_pfb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the run's figures with ``runs/signoff.csv`` of r3
and found all 17 the same. Nothing stands in ``signoff/pending``. The
project's own checks after it::

    latency: pass
    floorplan check: pass, 7 of 7 items
    check floorplan: fault outline fails outline, pins, as it must
    clock report SS: pass
    clock report FF: pass
    clock report TT: pass
    scan shift: pass in 0.9 s
    reset x unknown_cycles=0: pass in 0.3 s
    reset x unknown_cycles=3: pass in 0.3 s
    vt census: pass (SLVT at most 35%, RVT at least 30%)
    signoff: 0 of 7 failed

The planted faults of the floorplan, scan shift and reset checks failed as
they must, as in r3 (``runs/signoff_r3_excerpt.rst``).

Figures
-------

======================================  =====================================
Figure                                  Release 1.0
======================================  =====================================
Setup slack, SS                         +6.1 ps
Hold slack, FF, func and shift          +9.1 ps
core_clk insertion, SS / TT / FF        281.0 / 205.9 / 165.9 ps
core_clk skew, SS                       39.7 ps
cfg_clk insertion, SS / TT / FF         271.1 / 194.9 / 153.9 ps
cfg_clk skew, SS                        19.6 ps
Placed cells                            50,660
Vt census R / L / SL                    78.3 / 20.9 / 0.8%
Die                                     208.656 x 173.88 um (1.2:1)
Static IR drop                          1.35% (estimate)
Power, workload                         69.0 mW (estimate)
DRC markers judged                      0 (76 windows; 217 over nine draws)
Coverage, lines and branches            99.5% and 99.1%
Mutants caught                          100%
======================================  =====================================

Hand-off
--------

``make handoff`` from the same build passed its check, with the three planted
faults failing as they must, and wrote these files into
``build/shama_pfb/handoff/``:

=============================  ==========================================
File                           Contents
=============================  ==========================================
``shama_pfb.gds``              layout
``shama_pfb.lef``              abstract
``shama_pfb_SS.lib``,          timing views of func mode
``_TT.lib``, ``_FF.lib``
``shama_pfb.v``                final netlist with the scan chains
``shama_pfb.spef``             parasitics of the final layout
``shama_pfb_func_SS.sdc`` to   standalone constraints, func and shift at
``shama_pfb_shift_FF.sdc``     SS, TT and FF (six files)
``clock_latency.txt``          clock latency and skew at SS, FF and TT
``vt_census.txt``              Vt census
``scan_chains.txt``            the 16 scan chains
=============================  ==========================================

OpenSTA, reading only the kit's Liberty and the hand-off netlist, SPEF and
SDC, gave the sign-off run's worst setup and hold slack at every corner in
both modes::

    pass  sdc_func: reads alone, 1602 port budgets, check_setup clean, slack in ps (sign-off's): SS setup 6.124 (6.124), SS hold 40.746 (40.746), TT setup 208.269 (208.269), TT hold 23.392 (23.392), FF setup 277.283 (277.283), FF hold 9.100 (9.100)
    pass  sdc_shift: reads alone, 1602 port budgets, check_setup clean, slack in ps (sign-off's): SS setup 4789.118 (4789.118), SS hold 39.375 (39.375), TT setup 4851.901 (4851.901), TT hold 20.187 (20.187), FF setup 4883.280 (4883.280), FF hold 9.100 (9.100)

What was not run
----------------

- Scan capture was not simulated, and no ATPG patterns exist. The shift of
  all 16 chains was simulated on the final netlist without timing.
- The DRC deck judged 76 of the die's 378 windows in the release run, and 217
  over nine draws on this layout. 161 windows, 110 of them in the SRAM row,
  have not been through it.
- The SRAM has no layout and a typical-only timing view. DRC and LVS took it
  as a black box at its LEF pins, and its paths, the power and the IR drop are
  estimates on the assumed 2.5 mW a SRAM.
- The IR drop was analysed with ideal supplies on the block's M9 pins, without
  the top level's grid and bumps.
- Flat timing at the top level was not run, since no top level exists here.
