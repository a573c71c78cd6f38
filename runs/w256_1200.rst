Four-macro derivative, runs w1 and w2
=====================================

Release 4.0 is version 0x03 of the 1.2 GHz grade at 833 ps with four
``fakeram7_256x256``, each holding two subcarriers, laid out afresh in release
2.1's die, core and signal pins (``shama_pfb_1200_w256``, ``doc/plan.rst``,
section The four-macro derivative). Run w1 is the trial of both arrangements,
each taken through the whole flow: w1a with two face-to-face pairs and w1b
with every pin edge facing west. Run w2 is w1b with the grade's M5 strap pitch,
and it is the layout signed off. Every run used the flow at eight threads (six
for w1a and w1b, which ran side by side), and w2 took about 8 minutes from the
floorplan to the GDS and its extraction.

Trial, run w1
-------------

The first synthesis of the paired sources at 833 ps gave 43,198 cells, 7,989
flops and 147 clock gates, 6,231.2 um2 of standard cells, 6,813.6 um2 with
every flop counted as its scan flop, and four macros of 11,172.0 um2. In
release 2.1's core of 203.04 x 170.64 um that is 51.91% utilization, inside
the locked die-area goal, since the die is 2.1's (36,281.1 um2). The floorplan
copied all 802 signal pins from 2.1's final layout::

    slot of build/shama_pfb_1200/6_final.def: die 208.656 x 173.880 um, core 203.04 x 170.64 um from (2.16, 2.16)
    core 203.04 x 170.64 um (1.190:1), utilization 51.91%
    pins: 802 signal pins copied from build/shama_pfb_1200/6_final.def

Both arrangements ran from the same make file, the pairs with the settings
given on the command line, and both at the M5 pitch of the grid step's own
rule (15.12 um), since ``W256_M5_PITCH`` came with w2. This repeats w1a::

    make w256-6_final.gds W256_BUILD=build/shama_pfb_1200_w256_pairs W256_FACING=pairs W256_CHANNEL_SHARES="1 1" W256_M5_PITCH=

Both were placed, measured with ``make w256-channel-report``
(cells, spares and taps over the rows of each region, then a global route
with the routing stage's 0.25 layer adjustments and no rip-up), and routed
to the GDS:

====================================  ====================  ====================
Figure                                w1a, pairs            w1b, facing west
====================================  ====================  ====================
Channels                              34.92, 34.92 um       17.57, 17.49, 17.49,
                                                            17.49 um
Channel density                       17.5%, 18.8%          19.8%, 20.9%, 23.1%,
                                                            19.3%
Logic strip density                   36.0%                 35.8%
Congested gcells, first routes        34 (2 at pin edges,   30 (2 at pin edges,
                                      28 in the strip)      19 in the strip)
Setup at placement, SS                -22.3 ps (24          +7.0 ps
                                      endpoints)
Setup after the tree, SS              +16.9 ps              +21.0 ps
Setup and hold after global route     +20.2, +13.2 ps       +22.0, +13.7 ps
Detailed route, first iteration       2,464 violations      2,396 violations
Detailed route, last iteration        0                     0
Spare groups in the channels          16 in two columns     16 in one column
====================================  ====================  ====================

The global route gave both the same two congested gcells beside the pin
edges and none elsewhere in the channels, and both detailed routes ended
clean, so routing left the choice open. At placement the pairs missed on two
stages: an E2 path in branch 5 (-22.3 ps, placement noise in the strip) and
the DFT's outputs to the outer subcarriers of a pair of pairs
(``u_dft8.x1_e7[18]`` to ``subcarrier[3]``'s pack register, -15.6 ps), since
each channel holds four subcarriers' pack registers. With every pin edge
facing west each channel holds two, as in release 2.1, and E8 had +83.5 ps.
The derivative stands facing west. Placement kept 45 register-file flops in
the westmost channel, under the AXI pins, and 432 in the strip.

Worst setup slack by stage at SS (``make w256-stage-slack``) at placement
with ideal clocks, for both arrangements, and on the final layout of w2:

========================  ==========  ==========  ========
Stage                     Pairs       West        Final w2
========================  ==========  ==========  ========
E1 commutator             127.1       159.1       76.4
E1 coefficient copies     143.1       128.6       105.8
E2 products, carry-save   -22.3       7.0         6.0
E3 sum and rounding       56.0        15.2        6.5
E4 DFT stage 1            85.7        70.4        6.7
E5 DFT stage 2            31.9        22.1        7.2
E6 twiddle products       20.6        7.9         6.1
E7 DFT stage 3            17.8        24.3        6.1
E8 rounding, pack slots   -15.6       83.5        6.2
SRAM write                415.0       352.8       375.3
SRAM read                 470.1       431.5       440.5
read buffer and lanes     115.9       120.0       9.8
block control             60.0        82.7        71.9
core control              80.6        110.1       63.3
register file             374.1       396.2       264.0
========================  ==========  ==========  ========

The paths that the pairing changes, the pack registers to ``wd_in`` and
``rd_out`` to the read buffers, keep over 350 ps, since the macro's arcs are
those of the 256x128. The stages end between +6.0 and +7.2 ps, where the Vt
recovery leaves them.

First pass, run w1b
-------------------

w1b went through the scan chains, the tree, routing, the Vt recovery, the
ECO stage and the GDS at the grade's settings, with 0 DRC and 0 antenna
violations. Sign-off failed only ``frozen``, which could not read 2.1's DEF
without the 256x128's view, and ``record``::

    ERROR frozen       0 of 1 items passed, 64 s
            error run: openroad exited with 1: [WARNING ODB-0092] error: unknown library cell referenced (fakeram_256x128) ...
    PASS  ir           2 of 2 items passed, 792 s
    SIGNOFF FAIL shama_pfb_1200_w256 (not signed off): 29 passed; failed: frozen, record; ...

The ``[frozen]`` table now starts from 2.1's final layout with its eight
SRAMs and their 2,136 connections taken out (``scripts/slot_def.py``,
``build/w256_1200/slot.def``); ports, pins, pin order and outline are what it
keeps, and the check passed (4 of 4).

The static drop read 2.27% (15.9 mV on VDD, 1.94% on VSS), under the 2.5%
limit but above release 2.1's 1.31%, and the drop map showed where::

    clkbuf_0__07402_,VDD,M1,105.5160,98.0100,0.684125
    FILLER_543_2843,VDD,M1,156.2760,148.7700,0.687268

The worst points stand at the west end of the channel rows beside a macro's
back, at 105.5 and 156.3 um. The grid step sets the M5 pitch to half the
macro's width, which for the 256x256 is 15.12 um against 6.48 um for the
256x128, so these rows were fed from one side by a strap up to 15 um away.
Since the derivative must drop into 2.1's slot, whose top-level grid was
planned for 2.1's drop, the M5 straps went back to the grade's 6.48 um
(``PDN_M5_PITCH``), five of each net across every macro.

Closure, run w2
---------------

The grid step of w2::

    M5 pitch 6.48 um kept, against 15.12 um from the SRAM's width
      M5 straps    0.120 um every   6.48   1.06 mV
      M8 straps    0.800 um every  10.80   0.93 mV
      vias                               1.18 mV (35 stacks of each net over an SRAM, 0.95 mV there)
      total 8.08 mV of 17.50 mV (1.15% of 0.70 V)

The placement came out as w1b's, and the global route of the channel report
found 58 congested gcells (2 at the pin edges, 45 in the strip), the M5
straps taking more tracks. Routing, the tree and the recovery closed as in
w1b::

    control paths: worst 161.3 ps before, floor 60.0 ps
    swaps: 17584 kept, 363 undone on the way, over 49 batches
    Vt census of 52940 cells: R 72.5% L 24.8% SL 2.7%
    control paths: worst 63.3 ps after, floor 60.0 ps

Sign-off of w2
--------------

``make w256-signoff-command SIGNOFF_OPTIONS=--record`` at ``d908f41``'s
sources, with the level's make file and configuration as committed in
``4162133``::

    PASS  frozen       4 of 4 items passed, 146 s
    PASS  macros       7 of 7 items passed, 149 s
    PASS  equiv        6 of 6 items passed, 160 s
    PASS  slack        42 of 42 items passed, 185 s
    PASS  bench        15 of 15 items passed, 470 s
    PASS  power        3 of 3 items passed, 563 s
    PASS  ir           2 of 2 items passed, 709 s
    PASS  drc          3 of 3 items passed, 819 s
    PASS  faults       3 of 3 items passed, 123 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS shama_pfb_1200_w256: 30 passed; not applicable: antenna, rebuilt, levels, record

The worst paths in sign-off's reports:

=====================  ========  ============================================
Check                  Slack     Path
=====================  ========  ============================================
Setup, func at SS      +6.2 ps   ``u_dft8.x5_e7[17]`` to ``subcarrier[3]``'s
                                 pack slot 2, bit 25 (E8)
Hold, func at FF       +6.8 ps   ``u_block_control.sram_address[7]`` to
                                 ``sram_pair[3].u_sram.u_macro`` (addr_in)
Hold, shift at FF      +6.8 ps   the same path on scan_clk
Setup, shift at SS     +4.79 ns  ``scan_lockup_0`` to ``u_ingest.frame_data[0]``
=====================  ========  ============================================

The own checks of the derivative on w2's layout all passed, each planted
fault failing as it must: latency (12 and 13 edges, each half write holding
its own subcarrier's word), floorplan (five faults), the abstract against
2.1's (``compare lef: pass``, with a moved ``core_clk`` pin and a moved VDD
strap failing), the spare census (three faults), spare names (the flag on a
chain, the renamed flag failing), clock report at SS, TT and FF, Vt census,
scan shift through 16 chains (three faults) and the four-state reset (one
fault).

Against release 2.1
-------------------

=========================  ======================  ======================
Figure                     w2 (release 4.0)        h1 (release 2.1)
=========================  ======================  ======================
SRAMs                      4 fakeram7_256x256,     8 fakeram_256x128,
                           11,172.0 um2            11,235.8 um2
Synthesized cells          43,198                  43,067
Placed cells               52,940, 924 spares      52,165, 924 spares
Setup at SS, hold at FF    +6.2 ps, +6.8 ps        +6.2 ps, +12.0 ps
core_clk at SS             295.3 ps, skew 38.1 ps  287.0 ps, skew 53.2 ps
cfg_clk at SS              286.5 ps, skew 15.8 ps  278.3 ps, skew 17.3 ps
Vt census                  RVT 72.5%, LVT 24.8%,   RVT 73.6%, LVT 24.2%,
                           SLVT 2.7%               SLVT 2.2%
Power on the workload, TT  76.0 mW, an estimate    76.0 mW, an estimate
SRAM share of the power    49.4 mW (65.0%)         49.3 mW (64.9%)
Static IR drop             1.04% (7.3 mV)          1.31% (9.2 mV)
Wire length                363,413 um              378,020 um
=========================  ======================  ======================

The SRAM power is 3.4 mW from each 256x256's Liberty and the locked 8.9 mW,
so each counts as two 256x128s and the block stays at the grade's power
(design review, W4). The figure rests on the kit's typical-only abstract and
is an estimate, as is the drop, which follows it.

What was not run
----------------

Only sign-off's own draw of DRC windows was judged here; the further draws
are in ``drc_windows_4_0.rst``. The pairs arrangement (w1a) went through the
flow but not through sign-off. As for every release, the SRAM has no layout,
so its power and the drop under it rest on the abstract, and scan capture
and ATPG were not run.
