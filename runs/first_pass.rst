First full pass
===============

Run ``r1`` took the TAPS 5 netlist from placement through scan stitching, the
clock tree, routing, fill and the GDS merge, and then through the whole
sign-off command (``signoff run signoff/shama_pfb.toml``), on the layout
of commit ``b4ad18c``. The configuration held the lockup latch and the reset
crossings of commit ``917b08e`` but not yet its structure entries. It is the first
run with every check in both modes and at every corner.

Result
------

The sign-off command passed 26 checks and failed three::

    FAIL  structure    5 of 7 items passed
            fail constant_output: 4 constant outputs not listed under [[allow]] ...: s_axi_bresp[0], ...
            fail unread_input: 11 unread inputs not listed under [[allow]] ...: s_axi_araddr[0], ...
    FAIL  drc          3 of 5 items passed
            fail rule/M6.W.2: 114 of 'Max. vertical width of M6 : 640nm' ...
            fail rule/V7.M7.EN.1: 17 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for shama_pfb: run once with --record, and commit it

Timing, clocks, electrical rules, routing, LVS, power, IR drop, equivalence,
the RTL comparison, gate simulation, coverage and mutants all passed.

======================================  ===================================
Figure                                  Value
======================================  ===================================
Setup slack, worst mode and corner      +39.6 ps (func, SS)
Hold slack, worst mode and corner       +7.1 ps (func and shift, FF)
Clock latency, worst corner             244 ps (SS)
Clock skew                              40 ps
Port-register skew                      10 ps
Placed cells                            49,841 (taps, fill, decap out)
Vt census R / L / SL                    58.7 / 28.7 / 12.6 %
Wire length                             369,264 um, 439,828 vias
Router violations (sign-off's check)    0
Power, workload                         69.3 mW (45.1 mW of it the SRAMs,
                                        an estimate)
Static IR drop                          12.2 mV, 1.74%
Line and branch coverage                99.5% and 99.1%
Mutants caught                          100% of both draws
======================================  ===================================

The project's own clock report on the routed block, with the extracted SPEF,
reads core_clk insertion 276.6 ps and skew 52.2 ps at SS (limits 350 and 80),
and cfg_clk 269.3 ps and 16.7 ps (limits 420 and 80). FF and TT are lower.

Diagnosis and fixes
-------------------

structure. The AXI response codes are constant OKAY by the interface page,
and address bits 1 and 0 and data bits 30 to 24 carry nothing. These are
listed under ``[[allow]]`` with their reasons. No design change.

drc. Every marker of both rules lies in the power grid's via stacks from M5
up to M8. Under a 1.6 um M8 strap, the stack leaves M6 pads 1.536 um tall,
over the 640 nm that M6 allows, and the V7 cuts lack their enclosure on M7.
The grid keeps M6 and M7 free of straps by plan, so the fix is in the stacks
themselves and not in new straps. It is the next run.

record. The figures file is written by a run with ``--record`` once the
design passes.

The detailed router also left three markers between back-to-back SRAMs, which
stand 40 nm apart, under the 72 nm that wide M4 needs. The sign-off router
check did not count them, but the floorplan now spaces the pairs by rule.
Hold at FF is only 7 ps, so the tree and route stages get a hold margin.
