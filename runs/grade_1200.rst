The 1.2 GHz grade: trial, closure and sign-off
==============================================

The grade is version 0x02 (release 1.1's function) laid out afresh at 833 ps
on core_clk and 1,666 ps on cfg_clk, in release 1.0's die, ports, pins and pin
order. Its sources are the version 0x02 tree with the grade's patch set
(``grade_1200/``), and its flow is release 1.0's, run by ``make grade-...``
into ``build/shama_pfb_1200`` with the outline held to release 1.0's by the
floorplan's cell area setting (6,757.3 um2, release 1.0's first synthesis).

Two runs decided the grade. Run g1 is the trial: the version 0x02 sources
synthesized at 833 ps with the release settings and taken unchanged through
the whole flow. Run g2 carried the structure lever that the trial's deficits
pointed to. g1 met every target with the flow's own sizing and Vt repair, and
g2's gain did not pay for its cells, so the grade's patch set changes only the
constraints' period and its RTL is version 0x02's, byte for byte. The
figures below are from g1 unless a row names g2, and g1's layout is the one
that was signed off (``make grade-signoff-command``, SIGNOFF PASS).

Trial at 833 ps (run g1)
------------------------

Synthesis gave 43,067 cells (release 1.0: 42,614), of which 7,988 scan flops
and 147 clock gates, 52.7% SLVT before any layout (the branch filters are
mapped SLVT, everything else RVT and LVT), and a cell area of 6,226 um2. The
die came out at 208.656 x 173.880 um and 51.93% starting utilization, as
release 1.0's.

The table gives the worst setup slack of each stage at SS after global
placement and the placement stage's design repair, with ideal clocks, 5% OCV,
27 ps of uncertainty and placement parasitics, before any timing repair.
``make grade-stage-slack`` writes it (``scripts/stage_slack.tcl``): each
endpoint's worst path is sorted by its capturing register, a port or an SRAM
input deciding first, and the SRAM reads are timed from the macros' outputs.

==========================  ==========  ==========  ====================================
Stage                       g1 (ps)     g2 (ps)     Worst path of g1
==========================  ==========  ==========  ====================================
in_* to E0                  +311.5      +295.8      ``in_data[111]`` to its E0 flop
E1 commutator               +114.3      +148.7      reset synchronizer to ``e1_sample``
E1 coefficient copies       +94.0       +108.6      reset synchronizer to a Booth digit
E2 products, carry-save     -8.7        -40.5       Booth digit to ``sum_i[14]``
E3 sum and rounding         +38.0       +35.1       ``carry_i[4]`` to ``branch_out[1]``
E4 DFT stage 1              +75.1       +62.6       ``branch_out[14]`` to ``b_imag_upper``
E5 DFT stage 2              +23.5       +22.0       ``a_imag[45]`` to ``odd_imag_upper``
E6 twiddle products         +13.5       +44.2       ``odd_imag[20]`` to ``twiddle_e6[45]``
E7 DFT stage 3              -48.9       +75.4       ``odd0_real_e6[0]`` to ``x2_e7[32]``
E8 rounding, pack slots     +79.3       +9.3        ``x2_e7[17]`` to a pack slot
SRAM read                   +442.0      +487.2      ``rd_out[126]`` to the read buffer
SRAM write                  +463.8      +296.6      ``sram_enable`` to ``ce_in``
E9 to out_*                 +277.7      +275.0      lane port register to ``out_data``
s_axi_* in                  +479.1      +479.8      ``s_axi_wvalid`` to ``data_held``
s_axi_* out, cfg_clk_out    +272.1      +389.4      cfg reset synchronizer to ``s_axi_bvalid``
==========================  ==========  ==========  ====================================

Two stages were short. E7's worst path (-48.9 ps) is one stage-3 sum,
``x_imag = e2_imag - o2_real``, built as a ripple of eleven FAx1 carries (about
35 ps each, 524 ps from the E6 flop) and finished by an OAI and AO tail. E2's
(-8.7 ps) runs from a Booth digit register through the compressor tree, and
its cells were already SLVT. E6, which the plan expected about 45 ps short,
had +13.5 ps. The plan's figure took release 1.0's routed slack after its Vt
recovery and subtracted 76 ps, but the flow repairs each stage to the period
that it is given, so the loss does not carry over that way. Its final
addition is still a ripple of about eleven FA cells, as the plan says.

Closure
-------

Structure came first (run g2). ``pfb_add3`` (a row of 3:2 counters and a
Kogge-Stone adder, ``pfb_prefix_adder``) replaced the sixteen stage-3 sums
of E7, and the twiddle product of E6 was reduced to two rows by the
compressor tree and added by the same prefix adder. No register moved. The
synthesized netlist of g2 proved equal to the version 0x02 RTL in both parts
(``make equiv`` in the grade's build with the version 0x02 sources as the
reference), and the same proof against version 0x01's RTL failed, as it
must. At placement E7 went from -48.9 to +75.4 ps and E6 from +13.5 to
+44.2 ps. E2 read -8.7, +25.5 and -40.5 ps over three placements of the same
branch netlist (g1, a first g2 with the E7 change alone, and g2), since its
worst paths are set by the wire loads of the E1 and Booth digit nets, which
repair sizes.

Both runs then went through the rest of the flow, whose setup repair after the
clock tree sizes cells and swaps Vt:

==============================  ==============  ==============
Stage                           g1              g2
==============================  ==============  ==============
After the tree, before repair   -96.3 ps        -91.2 ps
After setup repair              +17.4 ps        +22.3 ps
Global route                    +19.7 ps        +25.4 ps
Routed, before Vt recovery      +30.9 ps        +36.0 ps
Vt before recovery (R/L/SL)     55.7/26.0/18.3  57.2/25.5/17.3
After Vt recovery               +6.0 ps         +6.0 ps
Hold at FF after the ECO stage  +9.1 ps         +10.8 ps
Hold buffers at the tree stage  3,207           4,148
Placed cells                    50,765          53,609
==============================  ==============  ==============

The prefix adders gained 5 ps at every stage after repair and cost 2,844
cells, 941 of them hold buffers. Where the extra hold buffers went was not
analysed. No stage of g1 missed after repair, and with the Vt recovery
keeping 6 ps of setup margin, both ended at +6.0 ps. Vt, useful skew, sizing
and placement beyond the flow's own repair were not needed. The grade keeps
version 0x02's structure (run g1), and the prefix-adder patch was not kept.
It is the first lever to take if a later change leaves E6 or E7 short.

After the Vt recovery, which keeps 6 ps of setup and 5 ps of hold margin
first, every stage ends between +6.0 and +9.2 ps at SS on the extracted final
layout (``build/shama_pfb_1200/stage_slack_final.txt``): E2 +6.0, E3 +8.1, E4
+9.2, E5 +6.9, E6 +6.1, E7 +6.3, E8 +7.0, the SRAM reads +454.6, the inputs
+163.9 and the outputs +221.3 ps.

Sign-off
--------

The first sign-off run on g1's layout passed 29 checks and failed only
``record``, since runs/signoff.csv had no row for the grade yet. The run with
``--record`` (``make grade-signoff-command SIGNOFF_OPTIONS=--record``) then
ended in SIGNOFF PASS with 29 checks passed and wrote the grade's 15 figures.
Its final DEF has the MD5 ``ccb2da67``. Its worst paths, in
its own words:

.. code-block:: text

   setup/func/SS   0.00613 ns (at least 0), branch[7].u_branch/double_select[4].two[1]$_SDFF_PP0_/QN
                   to branch[7].u_branch/sum_q[9]$_SDFF_PP0_/D
   hold/func/FF    0.009007 ns (at least 0), scan_in[2] to branch[3].u_branch/digit_negate[3]$_SDFF_PP0_/SI
   hold/shift/FF   0.008598 ns (at least 0), scan_in[2] to branch[3].u_branch/digit_negate[3]$_SDFF_PP0_/SI
   output_hold/func/FF  0.015955 ns (at least 0), u_regs.read_data[15]$_DFF_P_/QN to s_axi_rdata[15]
   port_skew/func/SS/core_clk  0.015907 ns (at most 0.04165), 0 of 684 port registers over
   total           75.69 mW on the run test=workload,period_ns=0.833, mode func, corner TT
   period/core_clk the workload test=workload,period_ns=0.833 runs core_clk at 0.834 ns,
                   and the mode func signs it off at 0.833 ns
   drop/VDD        1.0364 % (at most 2.5), 7.25 mV at clkbuf_leaf_74_core_clk (21.114, 169.83)
   drop/VSS        1.14 % (at most 2.5), 7.98 mV at clkbuf_0__07401_ (122.742, 117.72)
   cells           43019 cells (at most 1.56e+05), buffers and ties aside; 104000 planned
   frozen          ports, pins, pin_order, outline: 0 changes each

Power and Vt beside release 1.0
-------------------------------

Both on the workload at TT, as the sign-off command reports them. The macro
figure is part of the total, and the SRAM power rests on the typical-only
model and the assumed 2.5 and 2.75 mW, so both totals are estimates.

====================  ================  ================
Figure                Release 1.0 (r3)  1.2 GHz grade (g1)
====================  ================  ================
Total                 68.97 mW          75.69 mW
Internal              37.45 mW          40.94 mW
Switching             10.47 mW          11.70 mW
Leakage               1.05 mW           1.06 mW
Macro (SRAMs)         45.12 mW          49.33 mW
Clock network         3.33 mW           3.62 mW
Placed cells          50,660            50,765
Vt census R/L/SL      78.3/20.9/0.8%    73.3/24.6/2.0%
core_clk insertion    281.0 ps (SS)     289.9 ps (SS)
core_clk skew         39.7 ps (SS)      51.8 ps (SS)
cfg_clk insertion     271.1 ps (SS)     279.3 ps (SS)
Static IR drop        1.35%             1.14%
====================  ================  ================

The power rose by 9.7%, close to the clock ratio (9.1%). Leakage is nearly all
the SRAMs' at TT. The grade's own clock report (``make grade-clock-report-final``)
gives core_clk at 238.1 to 289.9 ps at SS, 144.8 to 172.6 ps at FF and
179.5 to 214.2 ps at TT, and cfg_clk at 261.8 to 279.3, 147.1 to 160.7 and
188.8 to 202.8 ps, all within 350, 420 and 80 ps.

Own checks
----------

On g1's RTL and final layout, each with the planted faults of release 1.0's
checks: the latency test (12 edges at phase 0 and at most 13 at every phase),
the floorplan check (7 of 7 items, five faults caught), the clock report at
SS, FF and TT, the scan shift through all 16 chains (499 to 500 flops each,
two faults and a short report caught), the reset from an unknown state (both
runs, one fault caught) and the Vt census (SLVT 2.0%, RVT 73.3%).

Run g3: release 1.0's supply straps
------------------------------------

The hand-off of release 2.0 found that g1's M9 supply straps stand every
21.60 um against release 1.0's 23.76 um (``release_2.0.rst``). The power grid
step sizes the M9 pitch from an estimate of the power, and the grade's 453
more cells (at the step's fixed 1.1 GHz) took that estimate over the edge of
one 2.16 um step. The straps are the block's supply pins, so the grade now
keeps 1.0's pitch: ``grade_1200/grade.mk`` passes 23.76 um to the grid step
(``PDN_M9_PITCH``), which prints the pitch that it would have chosen and
leaves the drop to sign-off. Run g3 is g1 with that change, from the same
netlist.

==============================  ==============  ==============
Figure                          g1              g3
==============================  ==============  ==============
M9 strap pitch                  21.60 um        23.76 um
Setup slack, SS                 +6.1 ps         +6.2 ps
Hold slack, FF (shift)          +8.6 ps         +7.4 ps
Hold slack, FF (func)           +9.0 ps         +8.9 ps
Power, workload at TT           75.69 mW        75.69 mW
Static IR drop, VDD / VSS       1.04 / 1.14%    1.31 / 1.09%
Placed cells                    50,765          50,765
Final DEF MD5                   ccb2da67        d44a1eec
==============================  ==============  ==============

g3's sign-off run (``make grade-signoff-command SIGNOFF_OPTIONS=--record``)
ended in SIGNOFF PASS with 29 checks and wrote its figures to
runs/signoff.csv. The drop rose to 1.31% at the east SRAM (9.19 mV at
``subcarrier[7]``), within 2.5%. Its own checks passed as g1's did, and its
clock report reads core_clk at 289.3 ps and 51.7 ps of skew at SS.
``make handoff-2.0`` built g3's views. Its LEF equals 1.0's in size and in
every pin, the supply straps included, and the moved ``core_clk`` pin failed
the comparison, as it must. The per-arc check failed 5 to 8 tables a view on
the AXI4-Lite ports, as g1's did (``release_2.0.rst``).

Not checked
-----------

g3 was signed off in the project's own checkout, not rebuilt from a clean
clone, so release 2.0 stays run g1 with the miss, and g3 comes with the next
release of the grade. Its DRC was judged on the sign-off draw alone; the
extra draws of ``drc_windows_1200.rst`` are g1's.

The SRAM timing and power rest on a typical-only, abstract model. DRC is
judged on the sign-off command's sample of windows, see ``drc_windows_1200.rst``.
No flat timing with a top level exists, and the IR drop is fed from ideal M9
supplies. Run g2's power was not measured.
