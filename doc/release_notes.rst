Shama-PFB release notes
=======================

Shama-PFB is hardened flat as one level, ``shama_pfb``, and every release is
a configuration of that level which is signed off on its own from one commit.
A release either lays the block out afresh from the RTL or changes the layout
of an earlier release. This page gives, newest first, what each release
changes against the one it builds on, which run its layout and figures come
from, which commands build and check it, and where its records are. The
release table and the targets of the releases in use are in the README.

The RTL is frozen at commit ``b164dc9`` with TAPS 5, and the outline with it
(`Shama-PFB plan <plan.rst>`__, section RTL freeze). Every later version is a
set of patches that make applies to copies of the sources, so the sources of
an earlier release stay as they are and it still rebuilds byte for byte.
The commands that a release's section names are those of its own commit. From
releases 3.1, 4.1 and 5.1 on, ``signoff-3.0``, ``signoff-4.0`` and
``signoff-5.0`` and their hand-off targets are named after the new releases.

Releases 3.1, 4.1 and 5.1
-------------------------

Releases 3.1, 4.1 and 5.1 are commit ``097c9d9``. They are the compact,
four-macro and power-recovery derivatives of the 1.2 GHz grade laid out
afresh from version 0x04, runs c3, w3 and l6, with the flows, settings, dies,
pins and limits of releases 3.0, 4.0 and 5.0. They are signed off as
``shama_pfb_1200_compact``, ``shama_pfb_1200_w256`` and
``shama_pfb_1200_lp``, and release 5.1's layout also as ``shama_pfb_lp``, at
1.1 GHz with the 1.1 GHz grade's limits and frozen against release 1.0's
final layout.

Against 3.0, 4.0 and 5.0 only the reset crossings change (`Shama-PFB
interface <interface.rst>`__, sections Clocks and resets, and Versions). The
AXI4-Lite readies change only on cfg_clk edges and are low after the second
cfg_clk edge of a core reset, a transfer taken before then counting as taken
before the reset. cfg_clk and ``cfg_clk_out`` may give one more whole edge on
the first or second core_clk edge after ``cfg_rst_n`` falls. A ``cfg_rst_n``
asserted at least half a core_clk period before the edge that takes an apply
or a clear drops it, one asserted after that edge leaves it taken, and one in
between does either, in full. ID bits 15-8 read 0x04. Every earlier release
keeps the faults that this mends and is not laid out again (Shama-PFB plan,
section Version 0x04: the reset crossings).

The RTL adds one synchronizer flop, a falling-edge stage of the cfg reset for
the core's takes, and changes two gates' enables and the readies'
synchronizer (``eco/version_04/``). The take paths out of the falling-edge
stage are half a period long and keep 14.2 ps (3.1), 29.7 ps (4.1) and
27.2 ps (5.1) at SS, under the 60 ps that the Vt recovery keeps on the other
control paths. Power, drop and timing otherwise stay near those of 3.0, 4.0
and 5.0 (`Version 0x04, runs c3, w3 and l6 <../runs/version_04.rst>`__).
``make reset-paths`` holds each derivative's netlist to the crossing rule,
and fails on release 1.0's, as it must.

.. figure:: images/shama_pfb_1200_lp_routed.png
   :alt: Routed layout of run l6

   Routed layout of run l6, release 5.1.

.. figure:: images/shama_pfb_1200_lp_place.png
   :alt: Placement of run l6

   Placement of run l6, release 5.1.

.. figure:: images/shama_pfb_1200_w256_routed.png
   :alt: Routed layout of run w3

   Routed layout of run w3, release 4.1.

.. figure:: images/shama_pfb_1200_w256_place.png
   :alt: Placement of run w3

   Placement of run w3, release 4.1.

.. figure:: images/shama_pfb_1200_compact_routed.png
   :alt: Routed layout of run c3

   Routed layout of run c3, release 3.1.

.. figure:: images/shama_pfb_1200_compact_place.png
   :alt: Placement of run c3

   Placement of run c3, release 3.1.

The README's figures for 3.1, 4.1 and 5.1 come from runs c3, w3 and l6, and
the release run is recorded in `Releases 3.1, 4.1 and 5.1
<../runs/release_5.1.rst>`__. Each sign-off judged one DRC draw (61 of 304
windows on 3.1, 76 of 378 on 4.1 and 5.1), with no judged marker.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Command
     - What it does
   * - ``make signoff-3.1``, ``signoff-4.1``, ``signoff-5.1``
     - each release's whole flow, its sign-off runs and its own checks,
       which are those of 3.0, 4.0 and 5.0 with the reset path check
   * - ``make lp-1100-signoff-command``
     - the sign-off of release 5.1's layout at 1.1 GHz
   * - ``make compact-reset-paths``, ``w256-reset-paths``, ``lp-reset-paths``
     - the reset path check on each derivative's synthesized netlist
   * - ``make reset-paths-fault``
     - the same check on release 1.0's netlist, where it must fail on the
       three faults
   * - ``make ci``
     - for these configurations the lint, the sign-off command's lock,
       design and bench checks (at both clocks for 5.1), the flow through
       placement with the floorplan check, the early run and the reset path
       check
   * - ``make handoff-3.1``, ``handoff-4.1``, ``handoff-5.1``
     - the views of each release in its build folder

Release 5.0
-----------

Release 5.0 is signed off as ``shama_pfb_1200_lp``. It is the power-recovery
respin of the 1.2 GHz grade, version 0x03 at 1.2 GHz with release 2.1's eight
``fakeram_256x128``, laid out afresh from the RTL in 2.1's die, pins and
supply pins, with each SRAM clocked through a clock gate in its wrapper. Its
layout is run l5.

Against release 2.1, the function changes to version 0x03, release 2.2's,
with the same ID. Against release 2.2, the function is the same cycle for
cycle, and the layout is new: each SRAM wrapper holds a clock gate, enabled
by the wrapper's chip enable with ``scan_en`` as its test enable, so the
macro's clock pin sees only the edges on which the macro is enabled
(`Shama-PFB interface <interface.rst>`__, section Releases 5.0 and 5.1, the
power-recovery respin). The die, core, every signal pin and the M9 supply
pins are 2.1's, so the LEF equals 2.1's in size and in every pin and the
block drops into the slot of 2.1, 2.2 and 4.0. Only the obstructions differ.

The block takes 61.0 mW on the workload at TT against 76.0 mW, under the
respin's limit of 68 mW. The whole saving is the SRAM clock gating, an
estimate on the kit's typical-only abstract, and the standard cells take what
they took in 2.1. Downsizing cells on the paths with slack was tried before
and after the Vt recovery and gained nothing, so it is not in the release
(Shama-PFB plan, section The power-recovery respin). The tree stage puts one
leaf buffer behind each gate at its macro's clock pin and stops if a macro's
clock does not pass through its own gate, and the gates' enable pins keep
the control logic's 60 ps margin. The static drop is 0.93% against 1.31%.
The respin adds the gating patch of ``lp_1200/`` to version 0x03
(``lp_1200/lp.mk``), and its bench catches the two faults planted in the
gating.

Run l5's pictures are in the tree at commit ``7b66e01``; the files now hold
run l6's, shown under Releases 3.1, 4.1 and 5.1.

The README's figures for 5.0 come from run l5 (`Power-recovery respin, runs
l1 to l5 <../runs/lp_1200.rst>`__). The DRC deck judged 218 of 378 windows
over nine draws on its layout, 7 of the 8 that hold a gate's leaf buffer among
them (`DRC window draws on release 5.0 <../runs/drc_windows_5_0.rst>`__). The
hand-off compares its LEF with 2.1's in size and in every signal and supply
pin.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Command
     - What it does
   * - ``make signoff-5.0``
     - the respin's whole flow, its sign-off run and its own checks, which
       are the grade's, the abstract against 2.1's, the spare names, the
       gate check on planted layouts and the hold at the SRAM inputs
   * - ``make ci``
     - for this configuration the lint, the sign-off command's lock, design
       and bench checks, the flow through placement with the floorplan check,
       and the early run
   * - ``make lp-STAGE``
     - one stage into ``build/shama_pfb_1200_lp/``, such as ``lp-place`` or
       ``lp-6_final.gds``
   * - ``make grade-power-report``, ``lp-power-report``
     - the power by unit and class of 2.1's and 5.0's final layouts, and
       ``grade-power-place``, ``lp-power-place`` at placement
   * - ``make lp-gate-faults``, ``lp-sram-hold``
     - the gate check on the tree stage's layout and on planted copies, and
       hold at FF at the SRAM inputs in both modes
   * - ``make lp-fault FAULT=NAME``
     - one planted fault of the gating in the respin's tree
   * - ``make handoff-5.0``
     - the views in ``build/shama_pfb_1200_lp/handoff/``

Release 4.0
-----------

Release 4.0 is commit ``c2dfde6``, signed off as ``shama_pfb_1200_w256``. It
is the four-macro derivative of the 1.2 GHz grade, version 0x03 at 1.2 GHz
with four 256x256 SRAMs, laid out afresh from the RTL in 2.1's die, pins and
supply pins. The release run rebuilt run w2 byte for byte.

The function is 2.2's (version 0x03), with four ``fakeram7_256x256`` in place
of the eight ``fakeram_256x128``. Subcarriers 2k and 2k+1 share macro k under
one address, write strobe and chip enable (`Shama-PFB interface
<interface.rst>`__, section Block sequence). The layout is made in 2.1's die
and core, with every signal pin taken from 2.1's final layout and 2.1's M9
supply pins, so its LEF equals 2.1's in size and in every pin and the block
drops into the same slot. Only the obstructions differ. The four macros face
west in one row, each with a channel of its own, and the grid keeps the
grade's M5 pitch (Shama-PFB plan, section The four-macro
derivative).

Each 256x256 counts as two 256x128s in the power, so the block stays at the
grade's 76.0 mW, and its static drop is 1.04% against 1.31%. The release is
signed off with its own locked limits, with ports, pins, pin order and outline
frozen against 2.1's final layout, and the bench catches the three faults
planted in the pairing. The derivative adds the pairing patches of
``w256_1200/`` to version 0x03 (``w256_1200/w256.mk``).

Run w2's pictures are in the tree at commit ``c2dfde6``; the files now hold
run w3's, shown under Releases 3.1, 4.1 and 5.1.

The release run did sign-off and hand-off in one clone at ``c2dfde6``. It
took 106 minutes of sign-off for the six configurations (2.0's layout is
replaced by 2.1's), and 0 of 61 steps failed. The 120 minutes of hand-off
that followed passed every view of every release in its per-arc check
(`Release 4.0 <../runs/release_4.0.rst>`__). The README's figures for 4.0 come
from run w2 (`Four-macro derivative, runs w1 and w2
<../runs/w256_1200.rst>`__), which the release run rebuilt. The DRC deck
judged 220 of 378 windows over eleven draws on its layout (`DRC window draws
on release 4.0 <../runs/drc_windows_4_0.rst>`__). The hand-off compares its
LEF with 2.1's in size and in every signal and supply pin.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Command
     - What it does
   * - ``make signoff-4.0``
     - the derivative's whole flow, its sign-off run and its own checks,
       which are the grade's, the abstract against 2.1's and the spare names
   * - ``make ci``
     - for this configuration the lint, the sign-off command's lock, design
       and bench checks, the flow through placement with the floorplan check,
       and the early run, where the floorplan first needs release 2.1's final
       layout
   * - ``make w256-STAGE``
     - one stage into ``build/shama_pfb_1200_w256/``, such as ``w256-place``
       or ``w256-6_final.gds``
   * - ``make w256-channel-report``, ``w256-stage-slack``
     - the density and congestion of its channels, and the slack of each
       pipeline stage (Four-macro derivative, runs w1 and w2)
   * - ``make w256-latency``
     - the latency at the pairs
   * - ``make w256-lef``
     - the abstract against 2.1's
   * - ``make w256-spare-names``, ``w256-spare-census-final``
     - the spare names with the flag on a chain, and the spare census of
       the final layout
   * - ``make handoff-4.0``
     - the views in ``build/shama_pfb_1200_w256/handoff/``

Release 3.0
-----------

Release 3.0 is commit ``fc6a020``, signed off as ``shama_pfb_1200_compact``.
It is the compact derivative of the 1.2 GHz grade, version 0x03 at 1.2 GHz,
laid out afresh from the RTL in a die of 186.948 x 155.790 um at 65% with
2.1's pin order and 1.0's M9 straps. The release run rebuilt run c2 byte for
byte.

Against 2.2 it is the same function (version 0x03) laid out afresh for a slot
about a fifth smaller. The die is 186.948 x 155.790 um (29,124.6 um2 against
36,281.1) at 65% starting utilization, with the macros in one row and four
channels of 12.26 um (Shama-PFB plan, section The compact derivative). Every port keeps
its name, edge and order along the edge, at a closer pitch. The M9 supply
straps keep release 1.0's pitch, width and offset, so the chip's mesh still
meets them. The flag register is an ordinary scan flop under its RTL name,
the spare groups follow 2.1's rule, and the Vt recovery holds the control
paths at 60 ps as a whole. The release is signed off with its own locked
limits. The derivative builds version 0x03 from the same patches in a tree of
its own and lays it out afresh (``compact_1200/compact.mk``).

The same layout times at 909 ps with release 1.0's constraints, with
+82.1 ps of setup in the project's own timing session, so it serves the
1.1 GHz product too (`Shama-PFB integration notes <integration.rst>`__,
section The compact derivative). Note that the sign-off command was not run
at 909 ps. Release 3.0 is signed off at 833 ps only.

Run c2's pictures are in the tree at commit ``fc6a020``; the files now hold
run c3's, shown under Releases 3.1, 4.1 and 5.1.

The README's figures for 3.0 come from run c2 (`Compact derivative, runs c1
and c2 <../runs/compact_1200.rst>`__), which the release 3.0 run rebuilt
(`Release 3.0 <../runs/release_3.0.rst>`__). The DRC deck judged 175 of 304
windows over seven draws on its layout (`DRC window draws on release 3.0
<../runs/drc_windows_3_0.rst>`__). The hand-off compares its LEF with 2.1's
in the order of the pins along each edge and with 1.0's in the M9 supply
straps.

Release 3.0's layout showed a miss of the timing views in func mode of the
same kind as the one mended at release 2.1. Every func view now takes its
late tables from a session in which ``scan_mode`` switches, and the release
3.0 run wrote the func views of every release again.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Command
     - What it does
   * - ``make signoff-3.0``
     - the derivative's whole flow, its sign-off run and its own checks,
       which are the grade's, the pin order against 2.1's, the M9 straps
       against 1.0's and the spare names, and then its timing at 909 ps
   * - ``make ci``
     - for this configuration the lint, the sign-off command's lock, design
       and bench checks, the flow through placement with the floorplan
       check, and the early run
   * - ``make compact-STAGE``
     - one stage into ``build/shama_pfb_1200_compact/``, such as
       ``compact-place`` or ``compact-6_final.gds``
   * - ``make compact-channel-report``, ``compact-stage-slack``
     - the density and congestion of its channels, and the slack of each
       pipeline stage (Compact derivative, runs c1 and c2)
   * - ``make compact-latency``
     - the latency test
   * - ``make compact-pin-order``, ``compact-supply-straps``
     - the pin order against 2.1's, and the M9 straps against 1.0's
   * - ``make compact-spare-names``
     - the spare names, with the flag in chain 2
   * - ``make handoff-3.0``
     - the views in ``build/shama_pfb_1200_compact/handoff/``

Release 2.2
-----------

Release 2.2 is commit ``14346f1``, signed off as ``shama_pfb_1200_eco``. It is
version 0x03 at 1.2 GHz, made on 2.1's layout by a metal-only change in 13 of
its spare cells, with 2.1's base layers and LEF. The release run rebuilt run
v1 byte for byte.

Against 2.1 it is version 0x03, whose STATUS bit 17, the input gap flag, flags
an empty input slot while the block sequence is locked, so that a band
splitter that drops frames shows up (Shama-PFB interface, section Versions). The change
was made on 2.1's routed database in metal and vias alone, from 13 spare cells
of three groups, and signed off with 2.1's base layers, clock tree, ports,
pins and outline frozen. Release 2.2 keeps every cell of 2.1, spares and fill
included, in its place, and adds, removes and resizes none (`Version 0x03 of
the 1.2 GHz grade <../eco/version_03/README.rst>`__). Its GDS equals 2.1's on
every layer below M1, its LEF is 2.1's, and its netlist, SPEF, views and
chain report are new. Period, limits, latency and throughput are 2.1's.
Version 0x03 is a set of patches on the grade in ``eco/version_03/``.

.. figure:: images/shama_pfb_1200_eco_spares.png
   :alt: Spares in use and changed nets of run v1

   The 13 spares put to use and the wires of the changed nets, run v1.

The README's figures for 2.2 come from run v1 (`Version 0x03 in metal on
release 2.1 (run v1) <../runs/metal_eco_2_2.rst>`__), which the release 2.2
run rebuilt (`Release 2.2 <../runs/release_2.2.rst>`__). The DRC deck judged
221 of 378 windows over nine draws on its layout (`DRC window draws on
release 2.2 <../runs/drc_windows_2_2.rst>`__). The hand-off compares its LEF
with 2.1's byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Command
     - What it does
   * - ``make signoff-2.2``
     - the metal-only change on the grade's database, its sign-off run and
       its own checks, which are the grade's, the base masks against 2.1's
       and the change's bounds
   * - ``make ci``
     - for this configuration version 0x03's lint and the sign-off command's
       lock, design and bench checks
   * - ``make v03-layout``, ``v03-paths``
     - the change into ``build/shama_pfb_1200_eco/``, and the slack of every
       endpoint that it taps, before and after (Version 0x03 of the
       1.2 GHz grade)
   * - ``make v03-latency``
     - the latency test
   * - ``make v03-vt-census``, ``v03-scan-shift``, ``v03-spare-census``
     - the Vt census, the scan shift with the flag in chain 5, and the spare
       census with 911 spares intact and 13 in use
   * - ``make v03-base-layers``
     - the layers below M1 against 2.1's
   * - ``make handoff-2.2``
     - the views in ``build/shama_pfb_1200_eco/handoff/``, with the LEF
       against 2.1's

Release 2.1
-----------

Release 2.1 is commit ``7946aa9``, signed off as ``shama_pfb_1200``. It has
2.0's function, version 0x02 at 1.2 GHz, and lays out 2.0's grade again with
1.0's supply pins, 66 spare groups and a 60 ps Vt margin on the control
logic. The release run rebuilt run h1 byte for byte. It replaces 2.0.

Against 2.0 its M9 supply straps stand every 23.76 um as 1.0's do, so its LEF
equals 1.0's in every signal and supply pin. It carries 66 spare groups for
metal-only fixes of its control logic (Shama-PFB plan, section Spare cells of
the grade), which a rehearsal on its routed database put to use (`Rehearsal of a
metal-only change <../runs/spare_rehearsal.rst>`__). The Vt recovery keeps
60 ps of setup on the control logic, and the timing views are written so
that they agree with sign-off (`Hand-off timing views against sign-off
<../runs/handoff_views.rst>`__). The function, period, die, ports, pins and
configuration are 2.0's.

.. figure:: images/shama_pfb_1200_routed.png
   :alt: Routed layout of run h1

   Routed layout of run h1, release 2.1.

.. figure:: images/shama_pfb_1200_spares.png
   :alt: The 66 spare groups of run h1

   The 66 spare groups of run h1.

The README's figures for 2.1 come from run h1 (`Run h1: the grade as a
production base <../runs/grade_1200_h1.rst>`__), which the release 2.1 run
rebuilt (`Release 2.1 <../runs/release_2.1.rst>`__). The DRC deck judged 206
of 378 windows over seven draws on its layout (`DRC window draws on release
2.1 <../runs/drc_windows_2_1.rst>`__). The hand-off compares the grade's LEF
with 1.0's in size and in every signal and supply pin.

Release 2.1 mends the two misses of 2.0's hand-off, its supply straps and its
timing views. The views that releases 1.0, 1.1 and 2.0 first shipped were up
to 13 ps pessimistic on two AXI4-Lite inputs and up to 4.5 ps optimistic on
the ready outputs in shift mode, because the session that wrote them timed
reconvergent inputs jointly and dropped the slews behind ``scan_mode``'s
constant. The session was mended, 1.0's and 1.1's views were written again
from their unchanged databases, and 2.1's were written with the mend. For
this reason the release 2.1 run built 1.0's and 1.1's views again from their
unchanged layouts.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Command
     - What it does
   * - ``make signoff-2.1``
     - the grade's whole flow with its spare cells, its sign-off run and its
       own checks, which are 1.0's and the spare census
   * - ``make ci``
     - for this configuration the grade's lint, the sign-off command's lock,
       design and bench checks, its early run and the spare census on its
       placement
   * - ``make grade-STAGE``
     - one stage and those before it into ``build/shama_pfb_1200/``, such as
       ``grade-place`` or ``grade-6_final.gds`` (`Shama-PFB layout scripts
       <../flow/README.rst>`__)
   * - ``make grade-rehearsal``, ``grade-rehearsal-signoff``
     - the rehearsal of a metal-only change with the grade's spare cells, and
       its sign-off
   * - ``make grade-latency``, ``grade-vt-census``, ``grade-scan-shift``
     - the latency test, the Vt census and the scan shift
   * - ``make grade-spare-census-final``
     - the spare census of the final layout
   * - ``make handoff-2.1``
     - the views in ``build/shama_pfb_1200/handoff/``, with the LEF against
       1.0's

Release 2.0
-----------

Release 2.0 is commit ``221ecaa``, signed off as ``shama_pfb_1200``. It is
the 1.2 GHz grade, version 0x02 at 1.2 GHz (833 ps), with its own layout from
the RTL in 1.0's die, ports, pins and pin order. The release run rebuilt run
g1 byte for byte. Release 2.1 replaces it.

The grade is a set of patches on version 0x02 in ``grade_1200/``, which set
only the period of its constraints. Its figures are in `The 1.2 GHz grade:
trial, closure and sign-off <../runs/grade_1200.rst>`__, and the release is
recorded in `Release 2.0 <../runs/release_2.0.rst>`__. The DRC deck judged
204 of 378 windows over seven draws on its layout (`DRC window draws on the
1.2 GHz grade <../runs/drc_windows_1200.rst>`__).

Its hand-off left two misses, its supply straps and its timing views, which
release 2.1 mends. Release 2.0's views keep the miss, and the Shama-PFB
integration notes (section Accuracy of the timing views) tell you how to
time them.

Release 1.1
-----------

Release 1.1 is commit ``0384fc7``, signed off as ``shama_pfb_eco``. It is
version 0x02 at 1.1 GHz, in which REALIGN_COUNT stops at 0xFFFF and is
cleared with its flag, made as a functional ECO of 84 cells on 1.0's layout.
Its release run gave the layout of ECO run e6 byte for byte.

The release keeps 1.0's outline, pins, pin order, clock tree and every placed
cell of 1.0 but the 50 gates of the changed cones (`Version 0x02 function
change <../eco/README.rst>`__). Version 0x02 is a set of patches in ``eco/``.

.. figure:: images/shama_pfb_eco_cells.png
   :alt: The 84 cells of the ECO of release 1.1

   The 84 cells of release 1.1's ECO on 1.0's layout, ECO run e6.

The README's figures for 1.1 come from its release run of commit ``0384fc7``
(`Release 1.1 <../runs/release_1.1.rst>`__), which equals ECO run e6 (`ECO
1.1: version 0x02 on the release 1.0 layout <../runs/eco_1_1.rst>`__). The
DRC deck judged 218 of 378 windows over nine draws on its layout (`DRC window
draws on release 1.1 <../runs/drc_windows_eco.rst>`__). Its first views had
the miss that release 2.1 mended, and they were written again at 2.1 from the
unchanged database.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Command
     - What it does
   * - ``make signoff-1.1``
     - the ECO on 1.0's database, its sign-off run, the own checks of 1.0 on
       its layout and patched RTL, and the ECO's own checks
   * - ``make ci``
     - for this configuration the patched copy's lint, the REALIGN_COUNT test
       and the sign-off command's lock, design and bench checks
   * - ``make eco-layout``, ``eco-function``
     - the layout ECO into ``build/shama_pfb_eco/``, and the tests of its
       patched sources
   * - ``make eco-latency``, ``vt-census-eco``, ``scan-shift-eco``
     - the latency test, the Vt census and the scan shift
   * - ``make handoff-1.1``
     - the views in ``build/shama_pfb_eco/handoff/``

Release 1.0
-----------

Release 1.0 is commit ``a9b3f3c``, signed off as ``shama_pfb``. It is version
0x01 at 1.1 GHz (909 ps), laid out from the RTL, and the release run rebuilt
run r3 byte for byte.

.. figure:: images/shama_pfb_routed.png
   :alt: Routed layout of run r3

   Routed layout of run r3, release 1.0, drawn by ``make gds``.

The picture shows the eight SRAMs along the north edge in face-to-face pairs,
the logic in the strip below them, the sample input on the west edge, the
lanes on the east edge and AXI4-Lite at the north-west corner.

Its figures are in `Release 1.0 <../runs/release_1.0.rst>`__. The DRC deck
judged 217 of 378 windows over nine draws on its layout (`DRC window draws on
r3 <../runs/drc_windows.rst>`__). Its first views had the miss that release
2.1 mended, and they were written again at 2.1 from the unchanged database.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Command
     - What it does
   * - ``make signoff-1.0``
     - the whole flow to the GDS, the sign-off run and the own checks, which
       are the latency, the floorplan and scan, the insertion and skew, the
       scan shift, the reset from an unknown state and the Vt census
   * - ``make ci``
     - for this configuration the lint, latency, testbench, synthesis,
       constraint check, equivalence, placement, floorplan and scan check,
       equivalence of the placed netlist, and the sign-off command's function
       checks and its early run
   * - ``make place``, ``stitch``, ``cts``, ``route``, ``vt``, ``eco``,
       ``finish``, ``gds``
     - one stage and those before it into ``build/shama_pfb/``
   * - ``make handoff-1.0``
     - the views in ``build/shama_pfb/handoff/``
