Run h1: the grade as a production base
======================================

Run h1 is the 1.2 GHz grade laid out again for release 2.1, with release
1.0's supply pins, 66 groups of spare cells in its base layers and a larger
Vt margin on the control logic (``doc/plan.rst``, section "Spare cells of the
grade"). Its netlist is g3's: the version 0x02 sources at 833 ps, synthesized
to 43,067 cells. It ran at commit ``8c0e450`` with ``make grade-6_final.gds``
at eight threads and passed sign-off (``make grade-signoff-command``) with 30
checks. Its final DEF has the MD5 ``6d788b1d``.

.. image:: ../doc/images/shama_pfb_1200_routed.png
   :alt: Routed layout of run h1

.. image:: ../doc/images/shama_pfb_1200_spares.png
   :alt: The 66 spare groups of run h1 in red on its cells in grey

The second picture (``make grade-spare-picture``) marks the spare groups in
red on the placed cells in grey: 50 groups on the 10 x 5 tiles of the logic
strip and four along each macro channel. The placer packs the logic at its
target density of 60% and leaves the south-east of the strip sparse, so some
strip groups stand among a few port and repair cells only.

Supply straps
-------------

The grid step kept release 1.0's M9 pitch of 23.76 um, offset and width, and
took its power estimate at 833 ps with 2.75 mW for each SRAM::

    power estimate 70.4 mW at 833 ps and 2.75 mW an SRAM
    M9 pitch 23.76 um kept, against 21.60 um sized for the estimate

M8 stayed at 0.8 um every 10.80 um, as in g3, and the grid step wrote a
database byte for byte g3's. The abstract's comparison with release 1.0's is
part of the hand-off (``runs/release_2.1.rst``).

Spare cells
-----------

The spare census (``make grade-spare-census`` on the placement,
``grade-spare-census-final`` on the final layout) gives::

    pass  groups: 66 groups of 14 cells (13 logic and a tie), 924 spare cells, 1.77% of 52165 placed standard cells
    pass  ties: 66 of 66 tie nets driven by their own tie cell alone and loaded only inside their group, 1848 inputs on them
    pass  clocks: 132 of 132 spare flop clocks reach core_clk through repeaters alone, 0 on the port net and 132 on the tree
    pass  vt: 726 spare gates, LVT 36.4% against the convention's 36.4% (4 of 11 a group): RVT 462, LVT 264, SLVT 0
    pass  reach: 51241 logic cells, every one within 20.0 um of a spare of each of the 8 kinds, the largest distance 19.57 um (oai22)

The first layouts of the spares failed the census, and each failure was
mended at its cause before h1:

- The flops' clock pins were left open, because the stage joined only pins
  of signal type SIGNAL to nets and CLK is of type CLOCK. The own clock
  report then stopped on "132 sinks take no clock or both". The stage now
  joins the CLOCK pin to the core_clk port net.
- With the group's cells in the order of the convention, the inverters stood
  at one end of a row of seven, up to 2 um from the group's centre, and 64
  cells in the channels were 20.4 to 20.7 um from the nearest inverter. The
  group's rows now put the small gates in the middle and the flops and
  buffers at the ends, and the largest distance fell to 19.5 um with four
  groups a channel. Five groups a channel had also passed, with 56 more
  cells.

Four of the strip's 50 tiles held no logic cell after global placement. A
rule that gave such a tile no group was tried (62 groups, 868 cells) and
passed the census, but was not kept, because h1 was already signed off and
its DRC draws and the rehearsal ran on it. The four groups stay as part of
the 1.77%.

The spares take 126.1 um2, 0.36% of the core. The cell area rose from
7,602.2 to 7,753.4 um2 against g3, and the utilization that sign-off reports
is 55.2%.

Stage slacks
------------

Worst setup slack of each stage at SS, from ``make grade-stage-slack``,
beside g3's. At placement, before the tree and any timing repair, every
stage stands within 0.6 ps of g3's, so the spares cost the placement nothing.

============================  =========  =========  =========  =========
Stage                         g3 placed  h1 placed  g3 final   h1 final
============================  =========  =========  =========  =========
in_* to E0                    311.5      311.5      164.0      142.2
E9 to out_*                   277.7      277.7      221.5      229.8
s_axi_* in                    479.1      479.1      250.5      267.4
s_axi_* out, cfg_clk_out      272.1      272.1      180.7      250.8
SRAM read                     442.0      442.0      454.7      443.6
SRAM write                    463.8      463.8      357.2      382.1
E1 commutator                 114.3      113.9      82.1       62.8
E1 coefficient copies         94.0       93.7       68.1       66.2
delay line                    206.5      206.0      175.4      199.9
E2 products, carry-save       -8.7       -8.9       6.0        6.1
E3 sum and rounding           38.0       38.0       8.1        7.9
E4 DFT stage 1                75.1       75.1       9.1        8.9
E5 DFT stage 2                23.5       24.1       6.9        7.4
E6 twiddle products           13.5       13.5       6.1        6.2
E7 DFT stage 3                -48.9      -48.9      6.0        6.2
E8 rounding, pack slots       79.3       79.3       7.0        6.4
read buffer and lanes         145.8      145.9      29.3       38.2
E9 lane port registers        189.0      189.0      64.3       80.1
block control                 101.0      101.0      38.6       43.4
core control                  73.6       73.4       74.6       62.6
register file                 360.1      360.1      277.2      292.2
============================  =========  =========  =========  =========

The control logic's margin of 60 ps applied to 3,144 cells in the fan-in of
2,093 control register and gate pins, and the Vt recovery kept 16,855 swaps
against g3's 17,236. The block control stayed at +43.4 ps, because its worst
path (``u_block_control.locked_state`` to the write clock gate's enable) left
routing at that slack and the recovery cannot add margin. The core control
fell from +74.6 to +62.6 ps and the commutator from +82.1 to +62.8 ps, both
above the margin. The register file has +292 ps. So the margin held wherever
routing had left it, and a metal-only fix on the block control's write-gate
path has about 43 ps to spend (``runs/spare_rehearsal.rst``).

Hold buffers and clock figures
------------------------------

The tree stage's hold repair added 3,477 buffers against g3's 3,207, and the
routing stage's 1,085 against 834. The 132 spare flops sit on the ungated
tree, which moved its leaves and the hold paths around them. Hold at FF came
out at +12.0 ps against g3's +7.4 ps.

The own clock report on the final layout, beside g3's (in ps, over every
flop, latch and SRAM clock pin, limits 350 and 420 ps of insertion and 80 ps
of skew):

==========  ======  ==================  ==================
Clock       Corner  g3: sinks, range    h1: sinks, range
==========  ======  ==================  ==================
core_clk    SS      7523, 237.7-289.3   7655, 233.8-287.0
core_clk    TT      7523, 179.1-213.8   7655, 175.7-210.1
core_clk    FF      7523, 144.4-172.4   7655, 143.3-168.7
cfg_clk     SS      482, 261.2-278.9    482, 261.0-278.3
cfg_clk     TT      482, 188.4-202.5    482, 186.7-199.9
cfg_clk     FF      482, 146.8-160.5    482, 145.2-157.5
==========  ======  ==================  ==================

core_clk's skew is 53.2 ps at SS with the spares and was 51.7 ps without.

Power and Vt with and without the spares
----------------------------------------

Power is sign-off's, on the workload at TT. The SRAM power rests on the
typical-only model and the assumed 2.75 mW, so the totals are estimates. The
"h1 without spares" column counts the same layout with the 924 spare cells
left out. g3 is the same flow without spares. g3's split of the power is
g1's, whose layout differs from g3's only in its M9 straps and which gave the
same total.

====================  ==============  ==============  ====================
Figure                g3              h1              h1 without spares
====================  ==============  ==============  ====================
Total power           75.69 mW        76.00 mW
Internal              40.94 mW        41.17 mW
Switching             11.70 mW        11.77 mW
Leakage               1.06 mW         1.06 mW
Macro (SRAMs)         49.33 mW        49.32 mW
Clock network         3.62 mW         3.65 mW
Placed cells          50,765          52,165          51,241
Vt census R/L/SL      73.3/24.6/2.0%  73.6/24.2/2.2%  73.7/24.1/2.3%
Static IR drop        1.31%           1.31%
Setup at SS           +6.2 ps         +6.2 ps
Hold at FF            +7.4 ps         +12.0 ps
====================  ==============  ==============  ====================

The spares add 0.31 mW, mostly the clock pins of the 132 spare flops and the
tree that drives them. The spare gates switch nothing.

Sign-off
--------

``make grade-signoff-command`` at commit ``8c0e450`` ended in::

    SIGNOFF PASS shama_pfb_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its worst paths and figures, in its own words:

.. code-block:: text

   setup/func/SS     0.006207 ns (at least 0), branch[7].u_branch/double_select[3].two[2]$_SDFF_PP0_/QN
                     to branch[7].u_branch/sum_q[11]$_SDFF_PP0_/D
   hold/func/FF      0.011964 ns (at least 0), subcarrier[4].u_subcarrier.pack[1].slot_value[17]$_DFF_P_/QN
                     to u_dft8.x5_e7[18]$_DFF_P_/SI
   hold/shift/FF     0.011964 ns (at least 0), the same path
   output_hold/func/FF  0.014065 ns (at least 0), u_regs.read_data[28]$_DFF_P_/QN to s_axi_rdata[28]
   tree/func         8137 clock pins
   port_skew/func/SS/core_clk  0.015871 ns (at most 0.04165), 0 of 684 port registers over
   slew/func/TT      31.652 ps (at most 60), u_dft8.x2_e7[30]$_DFF_P_/CLK; 0 of 8129 pins over
   total             76 mW on the run test=workload,period_ns=0.833, mode func, corner TT
   drop/VDD          1.3131 % (at most 2.5), 9.19 mV at subcarrier[7].u_subcarrier.u_sram.u_macro
   drop/VSS          1.3147 % (at most 2.5), 9.2 mV at clkbuf_leaf_84_core_clk
   cells             43019 cells (at most 1.56e+05), buffers and ties aside; 104000 planned
   frozen            ports, pins, pin_order, outline: 0 changes each

The record check compared the run with g3's row of ``signoff.csv`` and
passed, every figure within 2%.

Own checks
----------

On h1's RTL and final layout, each with its planted faults: the latency test,
the floorplan check (7 of 7 items, the scan item listing the 132 spare flops
off the chains, five faults caught), the spare census on the placement and
the final layout (8 of 8 items, a removed group and a floating input caught),
the clock report at SS, FF and TT, the scan shift through all 16 chains, the
reset from an unknown state and the Vt census. All passed.

Not checked
-----------

DRC was judged on the sign-off draw of windows, and on more draws in
``runs/drc_windows_2_1.rst``. The spares' power share is the difference from
g3, not a figure of their own. h1 was laid out and signed off in the
project's checkout, and the release run rebuilds it from a clean clone
(``runs/release_2.1.rst``).
