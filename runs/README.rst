Runs
====

Each row is one run of the flow that decided something. WNS and TNS are setup
at SS in func, hold is the worst hold slack at FF in func, both in ps and with
placement parasitics and ideal clocks until the clock tree exists. Overflow is
the global placement overflow, or the global route overflow once routing
exists. Utilization is the placer's design area (cells, taps and macros)
over the core area. The record
of each run is the file named in the first column.

================================  =====  =========  ======  ======  ======  ========  ===  ===========
Run                               TAPS   Stage      WNS     TNS     Hold    Overflow  DRC  Utilization
================================  =====  =========  ======  ======  ======  ========  ===  ===========
t4, `taps <taps.rst>`_            4      placement  +4.4    0       -10.8   0.099     --   53.0%
t5, `taps <taps.rst>`_            5      placement  -1.4    -1.4    -10.9   0.099     --   53.1%
r1, `first <first_pass.rst>`_     5      sign-off   +39.6   0       +7.1    0         131  54.3%
r2, `pass <signoff_pass.rst>`_    5      sign-off   +18.2   0       +15.2   0         0    54.9%
r3, `1.2:1 <signoff_r3.rst>`_     5      sign-off   +6.1    0       +9.1    0         0    54.6%
1.0, `rel <release_1.0.rst>`_     5      sign-off   +6.1    0       +9.1    0         0    54.6%
e1, `ECO <eco_1_1.rst>`_          5      ECO route  +2.4    0       +9.1    --        0    --
e2, `ECO <eco_1_1.rst>`_          5      ECO route  -272.8  -3866   +9.1    --        0    --
e3, `ECO <eco_1_1.rst>`_          5      ECO route  -258.6  -3680   +9.1    --        0    --
e4, `ECO <eco_1_1.rst>`_          5      sign-off   +5.5    0       +9.1    --        --   --
e5, `ECO <eco_1_1.rst>`_          5      sign-off   +5.4    0       +9.0    --        --   --
e6, `ECO <eco_1_1.rst>`_          5      sign-off   +6.2    0       +9.1    0         0    54.6%
1.1, `rel <release_1.1.rst>`__    5      sign-off   +6.2    0       +9.1    0         0    54.6%
g1, `1.2 GHz <grade_1200.rst>`_   5      placement  -48.9   -97.7   -10.8   --        --   53.0%
g1, `1.2 GHz <grade_1200.rst>`__  5      sign-off   +6.1    0       +8.6    0         0    54.7%
g2, `1.2 GHz <grade_1200.rst>`__  5      ECO route  +6.0    0       +10.8   0         0    --
2.0, `rel <release_2.0.rst>`__    5      sign-off   +6.1    0       +8.6    0         0    54.7%
g3, `1.2 GHz <grade_1200.rst>`__  5      sign-off   +6.2    0       +7.4    0         0    54.7%
h1, `2.1 <grade_1200_h1.rst>`_    5      placement  -48.9   -98.6   -10.8   --        --   53.6%
h1, `2.1 <grade_1200_h1.rst>`__   5      sign-off   +6.2    0       +12.0   0         0    55.2%
rh, `rh <spare_rehearsal.rst>`_   5      ECO route  +6.2    0       +12.0   --        0    --
2.1, `rel <release_2.1.rst>`__    5      sign-off   +6.2    0       +12.0   0         0    55.2%
v1, `2.2 <metal_eco_2_2.rst>`_    5      sign-off   +6.2    0       +12.0   --        0    55.2%
2.2, `rel <release_2.2.rst>`__    5      sign-off   +6.2    0       +12.0   --        0    55.2%
c1, `3.0 <compact_1200.rst>`_     5      placement  -19.5   -63.0   -10.9   0.099     --   67%
c1, `3.0 <compact_1200.rst>`__    5      routed     +6.1    0       +10.9   0         0    --
c2, `3.0 <compact_1200.rst>`__    5      sign-off   +6.1    0       +10.9   0         0    69.1%
3.0, `rel <release_3.0.rst>`__    5      sign-off   +6.1    0       +10.9   0         0    69.1%
w1a, `4.0 <w256_1200.rst>`_       5      placement  -22.3   -212.5  -10.8   0.100     --   53%
w1b, `4.0 <w256_1200.rst>`__      5      placement  +7.0    0       -10.8   0.099     --   53%
w1b, `4.0 <w256_1200.rst>`__      5      sign-off   +6.0    0       +6.6    0         0    55.2%
w2, `4.0 <w256_1200.rst>`__       5      sign-off   +6.2    0       +6.8    0         0    55.2%
4.0, `rel <release_4.0.rst>`__    5      sign-off   +6.2    0       +6.8    0         0    55.2%
l1, `5.0 <lp_1200.rst>`_          5      placement  -71.3   -3896   -10.9   0.099     --   53.9%
l1, `5.0 <lp_1200.rst>`__         5      sign-off   +6.1    0       +6.4    0         0    55.1%
l2, `5.0 <lp_1200.rst>`__         5      routed     +6.1    0       +5.1    --        0    --
l3, `5.0 <lp_1200.rst>`__         5      routed     +6.0    0       +6.4    --        0    --
l4, `5.0 <lp_1200.rst>`__         5      routed     +6.0    0       +6.4    --        0    --
l5, `5.0 <lp_1200.rst>`__         5      sign-off   +6.1    0       +6.4    0         0    55.1%
5.0, `rel <release_5.0.rst>`__    5      sign-off   +6.1    0       +6.4    0         0    55.1%
c3, `3.1 <version_04.rst>`_       5      sign-off   +6.1    0       +9.7    0         0    68.8%
w3, `4.1 <version_04.rst>`_       5      sign-off   +6.5    0       +8.3    0         0    54.8%
l6, `5.1 <version_04.rst>`_       5      sign-off   +6.2    0       +9.1    0         0    55.2%
l6, `909 ps <version_04.rst>`_    5      sign-off   +73.0   0       +9.1    0         0    55.2%
3.1, `rel <release_5.1.rst>`__    5      sign-off   +6.1    0       +9.7    0         0    68.8%
4.1, `rel <release_5.1.rst>`__    5      sign-off   +6.5    0       +8.3    0         0    54.8%
5.1, `rel <release_5.1.rst>`__    5      sign-off   +6.2    0       +9.1    0         0    55.2%
================================  =====  =========  ======  ======  ======  ========  ===  ===========

DRC is not counted before detailed routing. From routing on, WNS, TNS and
hold are the sign-off command's, on its own extraction, DRC is the count of
its deck's judged markers, and the overflow is that of global routing.

The release run of 1.0 rebuilt r3's layout byte for byte from a clean
checkout, with the release bars. Runs e1 to e6 are the attempts of the
functional ECO of release 1.1 on 1.0's layout (``eco_1_1.rst``). Their rows
up to e5 give the flow's own routed timing on OpenRCX extraction after the
ECO's repair: e1 to e3 were not signed off, and e4 and e5 failed sign-off's
equivalence on bits 8 and 9 of the read data. e6 passed, and its row is the
sign-off command's. Other records: ``outline.rst`` (the die redrawn at 1.2:1 for r3),
``hold_eco.rst`` (why sign-off read hold worse than the flow, and the ECO
stage that replaced the margins), ``reset_sweep.rst`` (the reset sweep of the
bench) and ``drc_windows.rst`` (further draws of the DRC windows on r3's
GDS). ``signoff.csv`` holds the figures that r3, e6 and g1 recorded.

Runs g1 and g2 are the 1.2 GHz grade at 833 ps (``grade_1200.rst``). g1 is
the trial, version 0x02's sources taken unchanged through the whole flow, and
its placement row is the trial's table before any timing repair, with hold at
ideal clocks. Its sign-off row is the grade as signed off. g2 added
parallel-prefix adders to E6 and E7 and was not kept. Its row is the flow's
own routed timing after the ECO stage, and it was not signed off. The
release 2.0 run rebuilt all three releases from a clean checkout and g1's
layout byte for byte (``release_2.0.rst``). g3 is g1 with release 1.0's M9
supply straps, which release 2.0's hand-off found missing, and is the grade
that the project now builds. h1 is the grade as a production base for release 2.1: g3 with
spare cells, a Vt margin on the control logic and the grid's estimate at the
grade's own period (``grade_1200_h1.rst``). Its placement row is before any
timing repair, as g1's. rh is the rehearsal of a metal-only change with two
of h1's spare inverters (``spare_rehearsal.rst``), signed off only in its
frozen, equivalence, routing and timing checks. Other records of release
2.1: ``handoff_views.rst`` (the timing views' disagreement with sign-off
found at its cause and mended) and ``drc_windows_2_1.rst`` (more DRC draws
on h1's GDS). The release 2.1 run rebuilt all three releases from a clean
checkout, h1's layout byte for byte, and built every release's views with
the per-arc check passing (``release_2.1.rst``).

v1 is release 2.2, version 0x03 made on h1's routed database by metal and
vias alone, with 13 of its spare cells (``metal_eco_2_2.rst``). Its row is the
sign-off command's. No cell moved, so its utilization is h1's. The incremental
global route of the change reports no overflow figure. ``drc_windows_2_2.rst``
counts the DRC windows judged on its GDS and those that hold the change's
wires. The release 2.2 run rebuilt all four releases from a clean checkout,
v1's layout byte for byte, and built every release's views
(``release_2.2.rst``).

c1 and c2 are the compact derivative of release 3.0, version 0x03 laid out
afresh in a die of 29,124.6 um2 at 65% starting utilization
(``compact_1200.rst``). c1 is the trial and first full pass: its placement
row is before any timing repair, with ideal clocks, and its routed row is the
flow's own timing, since its sign-off stopped only on the missing record and
its Vt recovery had taken the control logic under its margin. c2 holds the
control paths at the margin, and its row is the sign-off command's.
``drc_windows_3_0.rst`` counts the DRC windows judged on c2's GDS. The
rehearsal's sign-off was run again on the ECO stage with ``use_spare``
(``spare_rehearsal.rst``). The release 3.0 run rebuilt all five releases from a clean
checkout, c2's layout byte for byte, and built every release's views, the
func views of 1.0 to 2.2 issued again by the mended writer
(``release_3.0.rst``).

w1a, w1b and w2 are the derivative of release 4.0, version 0x03 with four
256x256 SRAMs in release 2.1's die and pins (``w256_1200.rst``). w1a and w1b
are the trial of its two arrangements, two face-to-face pairs and four
macros facing west, both taken through the flow; w1b, the one chosen, went
through sign-off, which failed only its ``[frozen]`` reading of 2.1's layout
and the missing record, and read 2.27% of static drop. w2 keeps the grade's
M5 strap pitch, and its row is the sign-off command's. The release 4.0 run
rebuilt all six releases from one clean checkout at the release commit,
w2's layout byte for byte, signed each off with the release bars and built
every release's views (``release_4.0.rst``); ``drc_windows_4_0.rst`` counts the
DRC windows judged on w2's GDS.

l1 to l5 are the power-recovery respin of release 5.0, version 0x03 with a
clock gate in front of each of release 2.1's eight SRAMs, in 2.1's die and
pins (``lp_1200.rst``). l1 is the trial and first full pass: its placement
row is before any timing repair, with ideal clocks, and its sign-off row is
the sign-off command's. l2 to l4 are the trials of downsizing, before the Vt
recovery (l2) and after it on the routed block (l3 and l4), and their rows
are the flow's own routed timing before the ECO stage. None was kept. l5 is
l1's flow with the leaf buffers behind the gates renamed, and its row is the
sign-off command's. ``drc_windows_5_0.rst`` counts the DRC windows judged on
l5's GDS and those that hold the gates' leaf buffers. The release 5.0 run
rebuilt all seven releases from one clean checkout at the release commit,
l5's layout byte for byte, and signed each off with the release bars
(``release_5.0.rst``). That clone was lost with the machine before its
hand-off ran, and the record says how 5.0's views were then built.

c3, w3 and l6 are the compact, four-macro and power-recovery derivatives laid
out afresh from version 0x04, whose reset crossings are mended, as releases
3.1, 4.1 and 5.1 (``version_04.rst``). Their flows and settings are those of
c2, w2 and l5, and each row is the sign-off command's. The last row is l6's
layout signed off at 909 ps with the 1.1 GHz grade's limits
(``shama_pfb_lp``). The release run of 3.1, 4.1 and 5.1 rebuilt all eight
configurations from one clean checkout at the release commit, c3's, w3's and
l6's layouts byte for byte, and signed each off with the release bars
(``release_5.1.rst``). Commit ``00bdde2`` takes releases 1.1 and 2.2 out of
the build, and its sign-off run from a clean clone, with the release bars,
passed the six configurations that remain, r3's, h1's, c3's, w3's and l6's
layouts byte for byte (``signoff_five_releases.rst``). A clean clone at
``c8b6fb0`` passed the same sign-off and the hand-off checks of 1.0, 2.1,
3.1 and 4.1, and 5.1's failed on its one known arc (same record).
