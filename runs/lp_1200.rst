Power-recovery respin, runs l1 to l5
====================================

Release 5.0 is version 0x03 of the 1.2 GHz grade at 833 ps with release
2.1's eight ``fakeram_256x128``, each clocked through a clock gate in its
wrapper, laid out afresh in release 2.1's die, core and pins
(``shama_pfb_1200_lp``, ``doc/plan.rst``, section The power-recovery respin).
Run l1 is the first full pass. Runs l2 to l4 are the trials of the cell power
recovery, each the l1 flow with one setting more. Run l5 is l1's flow with the
leaf buffers renamed by the tree stage, and it is the layout signed off. Every
run used the flow at eight threads, and l5 took about 7 minutes from the
floorplan to the GDS.

Where the power goes, run h1
----------------------------

Before any change, the project's power report (``make grade-power-report``)
read release 2.1's final layout with the workload's activity. The netlist
ran the bench's workload in the simulator (4.8 s, a 145 MB dump of the
design's nets from the release of the first core reset, 6.671 ns, to the end
of the run, 1,760.240 ns), and the layout tool read the dump with the
layout's own extraction at TT. 98.8% of the 190,428 pins took their activity
from the dump and 0.6% are clock pins. The table is in ``doc/plan.rst``,
section Where the power goes, and in the comparison below::

    SRAMs from Liberty                    27.247 mW (8 macros)
    SRAMs assumed beside Liberty          22.000 mW (8 x 2.75 mW)
    Total with the assumed SRAM part      75.809 mW
    Sign-off figure                       75.998 mW (build/signoff/shama_pfb_1200/report.json), -0.189 mW here

The difference from sign-off was traced part by part. The assumed SRAM part
and the net capacitance of the extraction (53.32 pF) are the same on both
sides. A dump from time 0 instead of the reset's release gave 0.025 mW less,
and reading every unknown value as 0 moved the total by 0.002 mW. The report
propagates the cfg_clk tree's activity (21 nets) at 1.80e9 toggles a second
against a real 1.20e9, about 0.05 mW too much in the other direction. The
rest, about 0.2 mW spread over the SRAMs' Liberty part (0.075 mW) and the
sequential and combinational cells, was not explained. Sign-off's own
activity and power folders were not read.

The report decided the levers. Two thirds of the power is the SRAMs, and
25.9 mW of their Liberty part is the clock pin's internal energy on every
edge. The standard cells take 26.6 mW, spread over the datapath (the branch
filters 11.3 mW, whose registers are already clock gated), and leak 0.03 mW
at TT, so only the SRAM clocks promised a saving of size.

Trial, run l1
-------------

Synthesis of the gated sources at 833 ps gave 43,045 cells, 7,989 flops, 155
clock gates (the grade's 147 and one for each SRAM), 6,222.6 um2 of standard
cells and 6,805.0 um2 with every flop counted as its scan flop. In release
2.1's core of 203.04 x 170.64 um, with 11,235.8 um2 of macros, that is 52.07%
utilization (the floorplan check, spares not counted). The floorplan copied
the die, core and 802 signal pins from 2.1's final layout, and placed the
macros as in 2.1.

At placement the worst setup slack at SS was -71.3 ps on 209 endpoints,
against -48.9 ps on 4 in h1. The misses were the E2 carry-save adders of
branch 3 (-71.3 ps, logic depth, as in every trial of the grade), and
``u_block_control.locked_state`` into the subcarriers' saturation flags and
the block control's read address (-40.2 and -11.7 ps), which the placer drew
further from the subcarriers than in h1. The tree stage's setup repair
closed both (+16.2 ps after the tree, against +17.5 ps in h1).

The placed netlist ran the same workload (``make lp-power-place``, and
``make grade-power-place`` for h1), with ideal clocks and wires estimated
from the placement:

======================  ==========  ==========
Power at placement, TT  h1          l1
======================  ==========  ==========
SRAMs, Liberty          27.306 mW   12.629 mW
Standard cells          23.984 mW   23.851 mW
Total from Liberty      51.290 mW   36.480 mW
With 22 mW assumed      73.290 mW   58.480 mW
======================  ==========  ==========

The gates took 14.7 mW off the SRAMs' Liberty part at placement already, more
than the plan's 10.8 mW. The plan counts steady flow, 112 enabled cycles of
192. In the workload the first SRAM access comes 356 cycles after the reset's
release, and from then on the gated clock of subcarrier 0 passes 914 of 1,748
edges (52.3%). Over the whole window the macros see 43.4% of the edges, and
their clock energy falls in proportion (25.94 to 11.32 mW).

The tree stage (``SRAM_CLOCK_GATE``) found one BUFx16f on each gate's
one-sink net, which the tree builder had put there, turned it into the leaf
buffer (``BUFx6f_ASAP7_75t_L``, renamed ``sram_clock_leaf_k`` from run l5
on), moved it and its gate beside the clock pin, and hung each gate's clock
input on the tree::

    8 SRAM clock gates, each with a BUFx6f_ASAP7_75t_L leaf buffer at its macro's clock pin
    subcarrier\[3\].u_subcarrier.u_sram.u_macro clock at 225.5 ps against the register mean of 250.2 ps at SS
    subcarrier\[7\].u_subcarrier.u_sram.u_macro clock at 246.1 ps against the register mean of 250.2 ps at SS
    SRAM clocks: 8 macros clocked through their own gates

The pins came 3.5 to 24.7 ps ahead of the mean, against 2.5 to 25.5 ps in h1,
since the step tries the five nets nearest its estimate and the estimate
leaves out the wire to the new net. l1 went through routing, the Vt recovery,
the ECO stage and the GDS with 0 DRC and 0 antenna violations, and sign-off
passed at the first attempt (SIGNOFF PASS, 60.98 mW).

Cell power recovery, runs l2 to l4
----------------------------------

With the SRAM clocks gated, the trials asked whether the slack left on the
paths could buy power at TT by downsizing, and in which order against the Vt
recovery. Each trial kept the control cones and the spare cells dont_touch,
so that only the slack above each path's own floor was spent, and left every
cell's Vt to the recovery after routing. The setting is
``POWER_RECOVERY=tree`` or ``routed`` on the command line of ``make
lp-6_final.gds``, with ``POWER_RECOVERY_MARGIN``.

====  ==========================  =========  ===========  ========  =========
Run   Downsizing                  Resized    Cells        TT power  Leakage
                                  (down/up)  (l1 53,031)  (report)  at SS
====  ==========================  =========  ===========  ========  =========
l1    none                        --         53,031       61.144    224.7 uW
l2    after the tree's repair,    1,188 /    53,413       61.221    233.5 uW
      before the Vt recovery,     748
      10 ps margin
l3    on the routed block after   41 / 130   53,031       61.153    --
      the Vt recovery, 10 ps
l4    the same, 5 ps              0 / 0      53,031       61.144    --
====  ==========================  =========  ===========  ========  =========

TT power is the project's report with the assumed SRAM part, in mW, and
leakage at SS is the standard cells' after the Vt recovery. In l2 the
resized cells moved the hold picture, and hold repair added 382 buffers,
mostly in the subcarriers (12,828 cells against 12,551), which took more than
the downsizing saved. On the routed block the repair changes only cells of
paths under its margin, so at 10 ps it sized 130 cells up for 41 down, and at
5 ps, under the worst slack of 6.0 ps, it changed nothing. Setup repair that
spends slack was the layout tool's only means of downsizing tried here. None
was kept: the respin ships with ``POWER_RECOVERY`` off, and the Vt recovery
alone, after routing, took the standard cells' leakage at SS from 617.4 to
224.9 uW (down 63.6%). The cells' share of the saving is therefore the new
layout's own, 0.00 mW against h1.

Worst setup slack by stage at SS (``make lp-stage-slack``), release 2.1's
final layout beside l5 at placement (ideal clocks) and final:

========================  ==========  ============  ==========
Stage                     h1 final    l5 placement  l5 final
========================  ==========  ============  ==========
in_* to E0                142.2       294.6         144.4
E9 to out_*               229.8       281.6         222.5
s_axi_* in                267.4       473.0         272.1
s_axi_* out, cfg_clk_out  250.8       349.8         321.8
SRAM read                 443.6       451.6         446.4
SRAM write                382.1       334.2         226.2
E1 commutator             62.8        75.8          111.7
E1 coefficient copies     66.2        93.3          108.1
delay line                199.9       199.3         200.8
E2 products, carry-save   6.1         -71.3         6.1
E3 sum and rounding       7.9         49.0          7.2
E4 DFT stage 1            8.9         49.2          6.0
E6 twiddle products       6.2         2.7           6.3
E5 DFT stage 2            7.4         15.9          6.5
E7 DFT stage 3            6.2         3.5           6.0
E8 rounding, pack slots   6.4         -40.2         6.1
read buffer and lanes     38.2        47.2          37.2
E9 lane port registers    80.1        121.1         83.0
block control             43.4        -11.7         63.5
core control              62.6        61.2          15.7
register file             292.2       327.6         277.8
other                     83.0        233.6         120.2
========================  ==========  ============  ==========

The SRAM write class now ends at the gates' enable pins
(``u_block_control.sram_enable`` to ``subcarrier[1]``'s gate, 226.2 ps),
which the Vt recovery held as control endpoints, so no clone of the enable
register was needed. The control paths held the margin after every batch::

    control margin 60.0 ps on 3142 cells in the fan-in of 2112 control register and gate pins
    control paths: worst 186.8 ps before, floor 60.0 ps
    control paths: worst 63.5 ps after, floor 60.0 ps

The core control class reads 15.7 ps at ``core_rst_n`` into
``u_clocking.u_core_ready_sync.u_second_stage``, a reset recovery check
outside the control margin's scope. The synchronizer's two flops stand by
the register file at the north-west (21.9, 170.5 um), which their cfg_clk
loads pulled them to, and the reset comes from the south pin through nine
buffers, about 230 ps. In h1 they stood beside the pin and the check had 146.6 ps.
The path meets its budget, but it is the respin's thinnest reset path, and
the placement of the reset synchronizers is not constrained in any release.

Sign-off of l5
--------------

``make lp-signoff-command SIGNOFF_OPTIONS=--record`` on l5's layout::

    PASS  frozen       4 of 4 items passed, 113 s
    PASS  slack        42 of 42 items passed, 124 s
    PASS  macros       7 of 7 items passed, 142 s
    PASS  equiv        6 of 6 items passed, 143 s
    PASS  bench        15 of 15 items passed, 176 s
    PASS  power        3 of 3 items passed, 421 s
    PASS  ir           2 of 2 items passed, 520 s
    PASS  drc          3 of 3 items passed, 676 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       2 of 2 items passed, 120 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS shama_pfb_1200_lp: 30 passed; not applicable: antenna, rebuilt, levels, record

The goals and the worst paths in sign-off's words::

    power_mw | 60.977 (at most 68)
    total | 60.98 mW on the run test=workload,period_ns=0.833, mode func, corner TT
    setup/func/SS 0.006054 ns (at least 0), u_dft8.twiddle_e6[50]$_DFF_P_/QN to u_dft8.x7_e7[15]$_DFF_P_/D
    recovery/func/SS 0.012658 ns (at least 0), core_rst_n to u_clocking.u_core_ready_sync.u_second_stage/RESETN
    hold/func/FF 0.006395 ns (at least 0), subcarrier[2].u_subcarrier.pack[1].slot_value[31]$_DFF_P_/QN to subcarrier[2].u_subcarrier.u_sram.u_macro/wd_in[63]
    hold/shift/FF 0.006395 ns (at least 0), subcarrier[2].u_subcarrier.pack[1].slot_value[31]$_DFF_P_/QN to subcarrier[2].u_subcarrier.u_sram.u_macro/wd_in[63]
    setup/shift/SS 4.7727 ns (at least 0), scan_lockup_0/Q to u_ingest.frame_data[100]$_DFF_P_/SI
    drop/VDD | 0.92614 % (at most 2.5), 6.48 mV at subcarrier[7].u_subcarrier.u_sram.u_macro (196.808, 130.704)
    drop/VSS | 0.965 % (at most 2.5), 6.75 mV at clkbuf_4_3__f_core_clk (85.266, 142.56)

The worst hold path ends at an SRAM input, as the gated clock's later
arrival at some macros would suggest. The project's reading of hold at the
SRAM inputs (``make lp-sram-hold``, on the final layout with its own
extraction) gives +6.4 ps at FF in func and in shift, worst at subcarrier 2's
``wd_in[63]``, and 6.4 to 27.5 ps across the eight macros, against +13.9 ps
in h1.

The own checks of the respin on l5's layout all passed, each planted fault
failing as it must: latency (12 and 13 edges), floorplan (five faults), the
clock report at SS, TT and FF (with the check that every SRAM is clocked
through its own gate), scan shift through 16 chains (three faults), the
four-state reset (one fault), the Vt census, the spare census (three
faults), the abstract against 2.1's (``compare lef: pass``, a moved
``core_clk`` pin and a moved VDD strap failing), spare names, the gate check
on the tree stage's layout with a leaf buffer fed past its gate and with a
macro without its buffer, and the SRAM hold reading::

    gate faults: gate check: pass, 8 macros clocked through their own gates
    gate faults: bypass fails, as it must (gate check: FAIL, the clock of subcarrier\[0\].u_subcarrier.u_sram.u_macro does not pass through its own gate subcarrier\[0\].u_subcarrier.u_sram.u_clock_gate.u_cell)
    gate faults: no_leaf fails, as it must (gate check: FAIL, the clock of subcarrier\[0\].u_subcarrier.u_sram.u_macro is not on a leaf buffer of its own)

The clock report's slew part reads no clock-path limit from the SDC, so it
judges none, and names the largest clock slew, 84.8 ps at a gate's clock
input on the trunk. Sign-off's electrical check holds every pin to the
library's 320 ps and its clock check every register clock pin to 60 ps at TT
(31.3 ps at most).

Power by unit and class, before and after
-----------------------------------------

The project's report on the final layouts of h1 and l5, at TT with their own
extraction, in mW:

=====================  ========  ========  =========
Unit                   h1        l5        Change
=====================  ========  ========  =========
Branch filters         11.338    11.443    +0.105
DFT                    3.905     3.871     -0.034
Subcarriers (logic)    4.519     4.373     -0.147
Lanes                  1.609     1.648     +0.039
Input register         0.709     0.702     -0.007
Commutator             0.265     0.267     +0.001
Block control          0.161     0.153     -0.008
Core control           0.036     0.037     +0.001
Clocking               0.017     0.018     +0.001
Register file          0.076     0.079     +0.003
Spare cells            0.193     0.193     0.000
Clock tree             3.708     3.752     +0.044
Other                  0.027     0.030     +0.003
SRAMs, Liberty         27.247    12.580    -14.667
SRAMs, assumed         22.000    22.000    0.000
Total                  75.809    61.144    -14.665
=====================  ========  ========  =========

=====================  ========  ========  =========
Class                  h1        l5        Change
=====================  ========  ========  =========
Sequential             9.217     9.072     -0.145
Combinational          13.638    13.741    +0.103
Clock network          3.708     3.752     +0.044
Macros (Liberty)       27.247    12.580    -14.667
Internal, all cells    41.089    26.510    -14.579
Switching, all cells   11.661    11.577    -0.084
Leakage, all cells     1.059     1.057     -0.002
=====================  ========  ========  =========

The clock network counts 155 gates and 515 tree buffers against 147 and 495,
and its 0.044 mW more is the eight SRAM gates and their leaf buffers with the
longer trunk to them. The saving is the SRAM clock gating, 14.67 mW, an
estimate on the typical-only abstract. The standard cells' share is 0.00 mW
(26.562 mW in h1, 26.564 mW in l5). Sign-off read 60.98 mW against 76.00 mW,
15.02 mW less, and the project's report is 0.17 mW above sign-off on l5 and
0.19 mW under it on h1.

Figures beside release 2.1
--------------------------

====================================  ==================  ==================
Figure                                Release 2.1 (h1)    Release 5.0 (l5)
====================================  ==================  ==================
Power, workload at TT (sign-off)      76.0 mW             61.0 mW (limit 68)
SRAMs, Liberty and assumed            27.2 + 22.0 mW      12.6 + 22.0 mW
Setup, func at SS                     +6.2 ps             +6.1 ps
Hold, func and shift at FF            +12.0 ps            +6.4 ps
Hold at the SRAM inputs, FF           +13.9 ps            +6.4 ps
Reset recovery, func at SS            +129.4 ps           +12.7 ps
core_clk insertion and skew, SS       287.0, 53.2 ps      289.4, 54.9 ps
cfg_clk insertion and skew, SS        278.3, 17.3 ps      276.3, 15.8 ps
Static drop, VDD and VSS              1.31%, 1.31%        0.93%, 0.97%
Placed cells, with spares             52,165              53,031
Synthesized cells, clock gates        43,067, 147         43,045, 155
Vt census, RVT / LVT / SLVT           73.6 / 24.2 / 2.2%  73.9 / 24.5 / 1.5%
Spares, largest reach                 924, 19.6 um        924, 19.79 um
Die, LEF                              208.656 x 173.88    2.1's, pins and
                                      um                  straps equal
====================================  ==================  ==================

Release 5.0 takes 1.7% more placed cells than 2.1, the eight gates and their
leaf buffers and about 300 more hold buffers at the SRAM inputs, whose clocks
now come through the gates.

Byte for byte
-------------

After the shared flow scripts gained the SRAM gate settings, the control
endpoints' procedure, the power recovery and the parasitics reader, the
final DEFs of releases 1.0, 1.1, 2.1, 2.2, 3.0 and 4.0 were rebuilt in the
checkout with the scripts of commit ``f1dcde6`` and compared with their
runs, and l5's layout was rebuilt with them too (``4add7f2e``)::

    423cbfd2c97104dea0d162da6f579963  build/shama_pfb/6_final.def
    2fbd51b183c1e408353b73dec2c042e1  build/shama_pfb_eco/6_final.def
    6d788b1dec71b51f66ed17e1cd783de5  build/shama_pfb_1200/6_final.def
    a464a4086919473777efbeb540efa72f  build/shama_pfb_1200_eco/6_final.def
    9139e0e10d892a41b87760540e43a9a5  build/shama_pfb_1200_compact/6_final.def
    73a67a7b174fda15e2be111d762e5afa  build/shama_pfb_1200_w256/6_final.def

    4add7f2ea6c2715dcb8ae19559fa1891  build/shama_pfb_1200_lp/6_final.def

The first six are r3's, e6's, h1's, v1's, c2's and w2's. The placement picture
``doc/images/shama_pfb_1200_lp_place.png`` and the routed picture
``doc/images/shama_pfb_1200_lp_routed.png`` were drawn from run l5; they are in
the tree at commit ``7b66e01``, and the files now hold run l6's
(``version_04.rst``).

Not run or not kept
-------------------

- The power figures rest on the SRAM's typical-only abstract and the assumed
  2.75 mW a macro, so the gating's saving is an estimate.
- Downsizing was tried with the layout tool's slack-spending setup repair
  only, at two places of the flow. Resizing by an own script on the routed
  block, as the Vt recovery swaps, was not tried.
- The reset synchronizers' placement is not constrained, and the core ready
  synchronizer's recovery check has 12.7 ps at SS.
- The SRAM clock step reaches 3.5 to 24.7 ps of advance, not 30 ps, at some
  macros, as in h1.
- Hold at the SRAM inputs and the insertion to the gated pins were read on
  l1 and l5, whose figures are the same. The trials l2 to l4 were judged by
  their power, leakage and the flow's own worst slack alone (l2's hold was
  +5.1 ps at FF before the ECO stage), and none of them was signed off.
- The downsizing was judged on routed layouts, since its cost showed in the
  hold repair after it. A downsizing at placement, before the tree, was not
  tried.
