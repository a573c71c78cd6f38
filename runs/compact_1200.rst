Compact derivative, runs c1 and c2
==================================

Release 3.0 is version 0x03 of the 1.2 GHz grade at 833 ps, laid out afresh
in a 1.2:1 outline at 65% starting utilization (``shama_pfb_1200_compact``,
``doc/plan.rst``, section The compact derivative). Run c1 is the trial and
the first full pass. Run c2 is c1 with the Vt recovery holding the control
paths at their margin, and it is the layout signed off. Both ran with the
flow at eight threads, and c1 took 2 min 44 s from the floorplan to the GDS
and its extraction.

Trial
-----

The first synthesis of the 0x03 sources at 833 ps, with the derivative's own
step and no renaming, gave 43,087 cells, 7,989 flops and 147 clock gates:
6,225.7 um2 of standard cells, 6,808.1 um2 with every flop counted as its
scan flop. With the macros' 11,235.8 um2 that asks for a core of 27,760 um2
at 65%. The die-area band of the limits (28,900 to 29,900 um2) holds, so no
goal is pending, and the outline is frozen at this cell area.

==================  ==========================  ============================
Item                Run c1                      Release 2.2 (run v1)
==================  ==========================  ============================
Core                183.60 x 151.20 um          203.04 x 170.64 um
Die                 186.948 x 155.790 um,       208.656 x 173.880 um,
                    29,124.6 um2                36,281.1 um2
Utilization         65.00%, spares (99.3 um2,   51.93% (release 1.0's cell
                    0.36 points) not counted    area)
Channels            4 x 12.26 um                4 x 17.12 um
==================  ==========================  ============================

The floorplan log of c1::

    core 183.60 x 151.20 um (1.214:1), utilization 65.00%
    die 186.948 x 155.790 um (1.2000:1), 29124.6 um2, margins west 2.160, south 2.160, east 1.188, north 2.430 um
    macros in row arrangement, channels 12.258, 12.258, 12.258, 12.258 um wide west to east, ...

``make compact-channel-report`` measured the placement before the clock
tree (cells, spares and taps over the rows of each region) and routed it
globally with the routing stage's layer adjustments of 0.25 and no rip-up::

    region           row area um2   cell area um2   density   register file flops
    channel 0-1             843.4           294.9     35.0%       106
    channel 2-3             843.4           289.6     34.3%         0
    channel 4-5             843.4           310.9     36.9%         0
    channel 6-7             843.4           274.8     32.6%         0
    logic strip           12205.6          6095.8     49.9%       371
    congested gcells after the first routes: 110 (pin edges 0, rest of the channels 0, logic strip 103, elsewhere 7)

The review's case U3 had the westmost channel at 61%. The placer kept only
the register file's AXI side (106 flops) there and took the 360 coefficient
registers into the strip beside the branches, so the westmost channel is at
35% and no gcell of a channel or a pin edge is congested. The channels stay
equal and nothing is fenced. The full global route of the placement and that
of the routing stage ended without overflow.

Worst setup slack by stage at SS (``make compact-stage-slack``), at
placement with ideal clocks, after routing on the extraction of the routed
block, and on the final layout of c2:

========================  =========  =======  ========
Stage                     Placement  Routed   Final c2
========================  =========  =======  ========
E1 commutator             84.1       151.8    14.4
E1 coefficient copies     121.5      158.3    91.8
E2 products, carry-save   -19.5      43.2     6.1
E3 sum and rounding       36.3       95.2     7.0
E4 to E6                  13.9       65.4     6.2
E7 DFT stage 3            7.6        39.9     6.3
E8 rounding, pack slots   22.9       124.9    7.3
read buffer and lanes     136.8      162.8    23.3
block control             10.6       177.4    60.9
core control              60.9       76.0     57.4
register file             402.1      265.8    265.8
========================  =========  =======  ========

At placement 11 of 9,247 endpoints missed, all in E2 (-19.5 ps), against
h1's -48.9 ps in E7. The shorter die brings the DFT closer to the eight
subcarriers, and the tree stage's repair closed E2 without help.

First pass, run c1
------------------

c1 went through the scan chains, the tree, routing, the Vt recovery, the ECO
stage and the GDS at the grade's settings. The router left 0 DRC and 0
antenna violations, and the flow's own timing read +6.1 ps of setup at SS and
+10.9 ps of hold at FF in both modes. Sign-off passed every check but
``record``, which a new configuration fails until its first ``--record`` run.

The stage table of c1's final layout showed what sign-off does not judge:
the block control at +32.8 ps (``u_block_control.block_cycle[1]`` to
``read_count[6]``), the core control at +41.5 ps and the commutator at
+7.2 ps, where routing had left +177.4, +76.0 and +151.8 ps. Release 2.1
keeps 60 ps of setup on the control logic for metal-only fixes. The Vt
recovery judges that margin cell by cell, from each cell's own slack before
a batch, and a batch of 400 cells may hold several cells of one path. Each
then sees the path's full slack, and the batch's check looks only at the
block's worst setup (6 ps floor). So one batch could spend the block
control's slack several times over. The denser layout is the likely reason
that this showed in c1 and not in h1.

Closure, run c2
---------------

The recovery gained ``VT_CONTROL_PATHS``: after each batch, the worst setup
slack over the 2,096 control register and gate pins must stay at the margin,
or at the routed block's own slack there if lower, and the swaps on or beside
a failing control path are undone as for the block's floor. The grade keeps
the setting off, and its recovery rerun with the new script gave the same
16,855 swaps. In c2::

    control margin 60.0 ps on 3262 cells in the fan-in of 2096 control register and gate pins
    control paths: worst 177.4 ps before, floor 60.0 ps
    swaps: 18622 kept, 509 undone on the way, over 52 batches
    Vt census of 53135 cells: R 74.1% L 24.0% SL 1.9%
    control paths: worst 60.9 ps after, floor 60.0 ps

The block control ended at +60.9 ps. The core control class reads +57.4 ps,
from ``cfg_rst_n`` to the divider's reset synchronizer, a path of the clock
and reset unit outside the control margin (reset synchronizers are out of a
metal-only change's scope); its control registers hold the margin. The
commutator class reads +14.4 ps from ``u_core_control.phase[0]`` into a
branch's E1 sample register, a datapath endpoint, which the margin does not
cover (h1 had +62.8 ps there by chance). Leakage at SS came down by 67% in the
standard cells, 4 swaps fewer than c1.

Sign-off of c2
--------------

``signoff run signoff/shama_pfb_1200_compact.toml --record`` at ``9d5de28``'s
scripts::

    PASS  placement    4 of 4 items passed, 23 s
    PASS  slack        42 of 42 items passed, 119 s
    PASS  equiv        6 of 6 items passed, 142 s
    PASS  drc          3 of 3 items passed, 597 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS shama_pfb_1200_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst paths in sign-off's words::

    setup/func/SS : 0.006127 ns (at least 0), branch[4].u_branch/e1_sample[10]$_SDFF_PP0_/QN to branch[4].u_branch/sum_q[9]$_SDFF_PP0_/D
    hold/func/FF : 0.010929 ns (at least 0), subcarrier[7].u_subcarrier.pack[3].slot_value[1]$_DFF_P_/QN to subcarrier[7].u_subcarrier.u_sram.u_macro/wd_in[97]
    hold/shift/FF : 0.010929 ns (at least 0), subcarrier[7].u_subcarrier.pack[3].slot_value[1]$_DFF_P_/QN to subcarrier[7].u_subcarrier.u_sram.u_macro/wd_in[97]
    drop/VDD : 1.396 % (at most 2.5), 9.77 mV at subcarrier[7].u_subcarrier.u_sram.u_macro (177.368, 111.264)
    total : 76.16 mW on the run test=workload,period_ns=0.833, mode func, corner TT
    taps : 12.42 um (at most 30), from FILLER_0_1146 at (64.044, 2.16) to a tap; 0 cells are too far

Figures beside release 2.2's (run v1, in the same die as 2.1):

========================  ==============  ==============
Figure                    c2              v1
========================  ==============  ==============
Die area                  29,124.6 um2    36,281.1 um2
Setup at SS               +6.1 ps         +6.2 ps
Hold at FF                +10.9 ps        +12.0 ps
Power on the workload     76.2 mW         76.0 mW
Static drop, VDD          1.40%           1.31%
core_clk insertion, SS    273.2 ps        286.9 ps
core_clk skew, SS         45.0 ps         53.1 ps
Vt (RVT/LVT/SLVT)         74.1/24.0/1.9%  73.6/24.2/2.2%
Placed cells              53,135          52,165
Wire length               366,308 um      378,363 um
========================  ==============  ==============

The power and the drop are estimates, since the SRAMs have a typical-only
model and 2.75 mW each is assumed.

Own checks of c2
----------------

Every own check of the grade passed on c2, with the three new ones:

- ``compact-latency``: worst 13 edges. ``compact-check-floorplan``: 7 of 7
  items, 65.00%, the five planted faults fail.
- ``compact-clock-report-final``: core_clk 273.2 ps latest and 45.0 ps skew
  at SS, cfg_clk 262.4 and 16.4 ps.
- ``compact-scan-shift``: 16 chains of 499 to 500 flops, the flag
  ``u_core_control.input_gap`` on chain 2; ``compact-reset-x`` passed.
- ``compact-vt-census``: RVT 74.1%, LVT 24.0%, SLVT 1.9%.
- ``compact-spare-census-final``: 52 groups, 728 cells, every logic cell
  within 19.41 um of a spare of each kind.
- ``compact-pin-order``: ``pin order: pass, 802 signal pins in the
  reference's order on every edge``; the swapped pins fail.
- ``compact-supply-straps``: 7 VDD and 8 VSS M9 straps on release 1.0's
  grid (1.600 um every 23.760 um); the moved strap fails.
- ``compact-spare-names``: 104 spare registers, all placed by the spare
  stage; the renamed flag fails.

At 909 ps with release 1.0's constraints (``make compact-timing-909``) the
project's routed timing session read +82.1 ps of setup at SS and +10.9 ps of
hold at FF, in func and shift, so the derivative also serves the 1.1 GHz
product. Sign-off did not run at 909 ps.

Not run: DRC beyond the draws in ``drc_windows_3_0.rst``, scan capture and
ATPG, an SRAM layout, the top-level grid and flat top-level timing.
