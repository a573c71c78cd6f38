Shama-PFB integration notes
===========================

Shama-PFB is delivered as a hardened block, ``shama_pfb``, for placement as a
macro at the top level of the receive DSP, eight instances to a die. This page
tells you, as the top-level owner, how to place, supply, clock, reset and test
it. Figures below are release 1.0's, from sign-off run r3
(``runs/signoff_r3.rst``), whose layout the release 1.0 run rebuilt byte for
byte (``runs/release_1.0.rst``), unless a report of the hand-off folder holds
them, in which case the report is named instead. Release 1.1's figures that
differ are given under Changes in release 1.1, the 1.2 GHz grade's (release
2.1) under The 1.2 GHz grade, release 2.2's under Changes in release 2.2, and
the compact derivative's (release 3.0) under The compact derivative.

Hand-off files
--------------

``make handoff`` builds the views of releases 1.0, 2.1, 3.1, 4.1 and 5.1,
each into a folder of its own and each checked against its own release's
sign-off run. ``make handoff-1.0``, ``make handoff-2.1``, ``make handoff-3.1``,
``make handoff-4.1`` and ``make handoff-5.1`` build one of them. Releases 1.1
and 2.2 are built at their own commits (README, Releases), whose
``make handoff-1.1`` and ``make handoff-2.2`` write their views into
``build/shama_pfb_eco/handoff/`` and ``build/shama_pfb_1200_eco/handoff/``.

========  ====================================  ============================================
Release   Layout                                Hand-off folder
========  ====================================  ============================================
1.0       ``build/shama_pfb/``                  ``build/shama_pfb/handoff/``
2.1       ``build/shama_pfb_1200/``             ``build/shama_pfb_1200/handoff/``
3.1       ``build/shama_pfb_1200_compact/``     ``build/shama_pfb_1200_compact/handoff/``
4.1       ``build/shama_pfb_1200_w256/``        ``build/shama_pfb_1200_w256/handoff/``
5.1       ``build/shama_pfb_1200_lp/``          ``build/shama_pfb_1200_lp/handoff/``
========  ====================================  ============================================

Every folder holds the same files:

=============================  ==============================================
File                           Contents
=============================  ==============================================
``shama_pfb.gds``              layout, the kit's cells merged, the SRAMs as
                               empty cells of the kit's abstract
``shama_pfb.lef``              abstract: outline, pins, obstructions on M1 to
                               M9 and the supply pins on M9
``shama_pfb_MODE_CORNER.lib``  timing views of func and shift mode at SS, TT
                               and FF, each with a header comment that names
                               its corner and mode and what it leaves out
``shama_pfb.v``                final netlist with the scan chains, without
                               fill, taps and decap
``shama_pfb.spef``             parasitics of the final layout
``shama_pfb_MODE_CORNER.sdc``  constraints of func and shift mode at SS, TT
                               and FF, each of which reads alone
``clock_latency.txt``          insertion delay and skew of core_clk and
                               cfg_clk at SS, FF and TT, and each SRAM clock
                               pin
``vt_census.txt``              the Vt census of the final layout
``scan_chains.txt``            the 16 chains with lengths, ends and inversion
=============================  ==============================================

Load the view of the mode and corner that a timing scene analyses. Every view
holds the one cell ``shama_pfb``, and its library is named after its mode and
corner (``shama_pfb_shift_FF``).

Changes in release 1.1
----------------------

Release 1.1 is version 0x02 of the block (``doc/interface.rst``, section
Versions): REALIGN_COUNT stops at 0xFFFF and a STATUS write with bit 16 set
clears it, and ID bits 15-8 read 0x02. Software that reads the ID can tell
the two apart. The ports, the register map and the timing constraints are
unchanged.

The layout is release 1.0's with a functional ECO (``runs/eco_1_1.rst``):
84 cells were added and 50 removed inside the block, and every other cell,
the outline, the pins and the clock tree stayed where they were. For you this
means:

- ``shama_pfb.lef`` and ``scan_chains.txt`` are the same files as 1.0's, so a
  floorplan and a scan plan made for 1.0 hold for 1.1.
- ``shama_pfb.gds``, ``shama_pfb.v`` and ``shama_pfb.spef`` are new and must
  be taken together.
- In the Liberty views, the range and mean of the out_* and scan_out*
  clock-to-output arcs that the hand-off check reports moved by at most 0.3 ps
  (the mean out_* clock-to-output at SS is 359.3 ps against 359.2). Other arcs
  were not compared one by one.
  The clock latency moved by up to 1.1 ps (core_clk 281.2 ps at SS against
  281.0, cfg_clk 272.2 against 271.1). Re-time the top level with 1.1's views
  all the same.
- The standalone SDC files carry the same budgets but reference another
  register of the block, the one that sign-off picks from the new clock
  arrivals, so take 1.1's files with 1.1's netlist.
- ``vt_census.txt`` counts 50,694 cells against 50,660, with the same shares.

The 1.2 GHz grade
-----------------

Release 2.1 is the 1.2 GHz grade: version 0x02, the function of release 1.1,
with core_clk at 833 ps and cfg_clk and ``cfg_clk_out`` at 1,666 ps
(``doc/interface.rst``, section Grades). It was laid out afresh from the RTL
in release 1.0's die, with the same ports, pins and pin order, so either grade
fits the same slot of your floorplan (``runs/grade_1200_h1.rst``). It replaces
release 2.0, whose M9 straps stood every 21.60 um. For you this means:

- ``shama_pfb.lef`` equals release 1.0's in size and in every pin's name,
  direction, layer and shape, the M9 supply straps of VDD and VSS included,
  which ``make handoff-2.1`` compares. A top-level mesh drawn for 1.0 meets
  the grade's supply pins unchanged.
- ``shama_pfb.gds``, ``shama_pfb.v``, ``shama_pfb.spef`` and the Liberty views
  are the grade's own and must be taken together. The placement, the macro
  arrangement and the clock tree are new.
- The grade carries 66 groups of spare cells (``spare_g*``, 924 cells), so
  that a small fix of its control logic after its base layers are frozen is a
  change of metal and vias only (``doc/plan.rst``, section Spare cells of the
  grade). They drive nothing. Their 132 flops are clocked by core_clk and
  are counted in ``clock_latency.txt``, and they are on no scan chain. Keep
  the block's base layers as delivered if you want such a fix to be cheap.
- ``scan_chains.txt`` is new. There are still 16 chains of 499 or 500 flops
  with one lockup latch in chain 0, but their flops and order follow the
  grade's placement, so a scan plan made for 1.0 must read the grade's report.
- The func views and the standalone SDC time core_clk at 833 ps and cfg_clk
  and ``cfg_clk_out`` at 1,666 ps. The neighbours' port delays are those of
  1.1 GHz (410 ps in, 365 ps out, 1,000 ps on AXI4-Lite), so the band
  splitter, the equalizer and the control fabric must close their own side
  at 1.2 GHz and 600 MHz. The shift views are unchanged in period (10 ns).
- The clock tree is a little longer: core_clk's latest arrival is 287.0 ps at
  SS (1.0: 281.0), its skew 53.2 ps (39.7), and cfg_clk's latest arrival
  278.3 ps (271.1), from the routed clock report of run h1. Balance the
  neighbours to the grade's own mean arrivals, which ``clock_latency.txt``
  gives.
- The block's own static drop is 1.31% of VDD (9.2 mV, run h1) at 76.0 mW on
  the workload, with 2.75 mW assumed for each SRAM. Held to 2.5% at the
  cells, the top level's grid may then drop at most 1.19% up to the block's
  M9 pins.
- ``vt_census.txt`` counts 52,165 cells, 73.6% RVT, 24.2% LVT and 2.2% SLVT,
  the spares included.
- The ID register reads version 0x02, as release 1.1's does, so software
  cannot tell the grades apart by it.

Changes in release 2.2
----------------------

Release 2.2 is version 0x03 of the 1.2 GHz grade (``doc/interface.rst``,
section Versions): STATUS bit 17 flags an empty input slot while the block
sequence is locked, and ID bits 15-8 read 0x03. The ports, clocks, modes,
constraints, register offsets, latency and throughput are those of release
2.1.

The change was made on release 2.1's layout in metal and vias alone, from 13
of its spare cells (``runs/metal_eco_2_2.rst``). No cell was added, removed,
moved or resized, so 2.1's base layers serve 2.2 as they are. For you this
means:

- ``shama_pfb.lef`` is release 2.1's file byte for byte (and so equals 1.0's
  in size, pins and supply pins), which release 2.2's hand-off compares. A
  floorplan, a mesh and a pin plan made for 2.1 hold for 2.2.
- ``shama_pfb.gds`` equals 2.1's on every layer below M1 (the cell layers
  through V0), which release 2.2's own checks compare. It differs on M2 to M7
  and V1 to V6, where 29 nets were routed again. M1, M8 and M9 are equal.
- ``shama_pfb.v``, ``shama_pfb.spef``, the Liberty views and the standalone
  SDC files are new and must be taken together with the GDS.
- ``scan_chains.txt`` is new. The flag's flop, ``spare_g57_flop_0``, is in
  chain 5, which now holds 500 flops and no longer inverts. The other 15
  chains are as in 2.1, so the chains hold 499 or 500 flops as before.
- The clock tree is 2.1's, and ``clock_latency.txt`` gives the same
  figures within 0.1 ps. The Vt census is 2.1's (52,165 cells, 73.6% RVT,
  24.2% LVT, 2.2% SLVT), since the spares were placed and counted in 2.1.
- The power on the workload and the static drop are 2.1's within the
  figures' rounding (76.0 mW, 1.31% of VDD).
- 911 spare cells are left intact. The spare census of 2.2 counts them by
  kind and lists those in use.

The compact derivative
----------------------

Release 3.0 is version 0x03, the function of release 2.2, with the 1.2 GHz
grade's clocks and port budgets, laid out afresh in a die about a fifth
smaller for a smaller slot of your floorplan (``runs/compact_1200.rst``, run
c2). It is a separate block for a separate slot: it does not replace 2.1 or
2.2 where their slot stays. For you this means:

- The die is 186.948 by 155.790 um (29,124.6 um2, 1.2:1), against 208.656 by
  173.880 um. Resize the slot and move the neighbours' facing edges.
- Every port keeps its name, edge and order along the edge, but the pins
  move closer together (``doc/interface.rst``, section Releases 3.0 and 3.1,
  the compact derivative). The ``in_*`` and ``out_*`` pins lie from 2.2 to
  68.3 um along the west and east edges, ``out_*`` at 0.125 um a pin on M4
  and M6 alternately. The band splitter and the equalizer must place their
  facing pins at the new pitch, in the same order. The AXI4-Lite pins stay
  where they were, and the south pins keep their pitch and centre under the
  new core's centre (94.0 um). ``make handoff-3.0`` holds the abstract's pin
  order to release 2.1's.
- The M9 supply straps keep release 1.0's pitch (23.76 um), width (1.6 um)
  and offset from the die's south-west corner, so the chip's mesh meets them
  where it met 1.0's. Only their number follows the narrower die: 7 VDD and
  8 VSS straps. ``make handoff-3.0`` holds the abstract's straps to 1.0's.
- The block's own static drop is 1.40% of VDD (9.8 mV) at 76.2 mW on the
  workload, with 2.75 mW assumed for each SRAM, so the top level's grid may
  drop at most 1.10% up to the M9 pins. The current density is higher than
  the grade's (2.53 against 2.03 W/mm2 estimated), so feed the straps at least
  as densely as for 2.1.
- core_clk's latest arrival is 273.2 ps at SS and its skew 45.0 ps;
  cfg_clk's latest arrival is 262.4 ps. Balance the neighbours to the mean
  arrivals in ``clock_latency.txt``.
- The block carries 52 spare groups (728 cells), placed by release 2.1's
  rule. The flag register of version 0x03 is an ordinary scan flop, in
  chain 2 of ``scan_chains.txt``; the chains hold 499 or 500 flops.
- ``vt_census.txt`` counts 53,135 cells, 74.1% RVT, 24.0% LVT and 1.9% SLVT.
- The same layout also times at 909 ps with release 1.0's constraints
  (+82.1 ps of setup at SS and +10.9 ps of hold at FF in the project's own
  routed timing session, not in sign-off), so it can serve the 1.1 GHz
  product in the smaller slot. Its views are written at 833 ps.

The four-macro derivative
-------------------------

Release 4.0 is version 0x03 with the 1.2 GHz grade's clocks and port budgets,
laid out afresh with four ``fakeram7_256x256`` in place of the eight
``fakeram_256x128`` (``runs/w256_1200.rst``, run w2). It drops into the slot
of releases 2.1 and 2.2. For you this means:

- Nothing changes at the pins. The die, every signal pin's name, layer,
  position and shape, and the M9 supply straps are release 2.1's, and
  ``make handoff-4.0`` holds the abstract to 2.1's in size and in every
  signal and supply pin. The obstructions differ.
- The chip's memory test and power plan see four macros, instances
  ``sram_pair[0..3].u_sram.u_macro``, each holding two subcarriers
  (``doc/interface.rst``, section Releases 4.0 and 4.1, the four-macro
  derivative).
  A memory test that walks the macros must address 256 words of 256 bits.
- Each macro counts as two 256x128s in the power figures, 12.3 mW at 833 ps
  (3.4 mW from its Liberty and 8.9 mW added), so the four take
  49.4 mW of the block's 76.0 mW on the workload, against 49.3 of
  76.0 mW in release 2.1. No saving is claimed for the shared periphery.
- The block's own static drop is 1.04% of VDD (7.3 mV), against 1.31% in
  release 2.1, so the top level's grid may drop at most 1.46% up to the M9
  pins. The grid keeps the grade's M5 pitch over the wider macros, since the
  first pass, with straps at the macro's half width, read 2.27%.
- core_clk's latest arrival is 295.3 ps at SS and its skew 38.1 ps;
  cfg_clk's latest arrival is 286.5 ps. Balance the neighbours to the
  mean arrivals in ``clock_latency.txt``.
- The block carries 66 spare groups (924 cells), one column of four in each
  macro channel. The flag register of version 0x03 is an ordinary scan flop
  on a chain, and the chains hold 499 or 500 flops.
- ``vt_census.txt`` counts 52,940 cells, 72.5% RVT, 24.8% LVT and 2.7%
  SLVT.

The power-recovery respin
-------------------------

Release 5.0 is version 0x03 with the 1.2 GHz grade's clocks and port budgets,
laid out afresh with release 2.1's eight ``fakeram_256x128``, each clocked
through a clock gate in its wrapper (``runs/lp_1200.rst``, run l5). It drops
into the slot of releases 2.1, 2.2 and 4.0. For you this means:

- Nothing changes at the pins. The die, every signal pin's name, layer,
  position and shape, and the M9 supply straps are release 2.1's, and
  ``make handoff-5.0`` holds the abstract to 2.1's in size and in every
  signal and supply pin. The obstructions differ.
- The block takes 61.0 mW on the workload at TT, against 76.0 mW in
  release 2.1, and you can plan the chip's supply for that figure. Of it,
  34.6 mW are the SRAMs (12.6 mW from their Liberty and 22.0 mW added, the
  assumed 2.75 mW a macro), against 49.3 mW in release 2.1. The saving at
  the SRAMs rests on the kit's typical-only abstract, which charges the
  clock energy on every edge that reaches the pin. A compiler macro that
  stops its own clock on a low chip enable saves less, so treat the figure
  as an estimate until the real macro's Liberty is in.
- A memory test through the wrapper must raise the wrapper's chip enable on
  every cycle that it accesses the macro, since the same enable opens the
  clock gate. An edge with the enable low never reaches the macro, and in
  shift mode ``scan_en`` opens every gate. The gates and their leaf buffers
  are ``subcarrier[k].u_subcarrier.u_sram.u_clock_gate.u_cell`` and
  ``sram_clock_leaf_k`` (``doc/interface.rst``, section Releases 5.0 and 5.1, the
  power-recovery respin).
- The block's own static drop is 0.93% of VDD (6.5 mV) and 0.97% of VSS,
  against 1.31% in release 2.1.
- core_clk's latest arrival is 289.4 ps at SS and its skew 54.9 ps;
  cfg_clk's latest arrival is 276.3 ps. Balance the neighbours to the mean
  arrivals in ``clock_latency.txt``.
- The block carries 66 spare groups (924 cells), as release 2.1. The flag
  register of version 0x03 is an ordinary scan flop on a chain, and the
  chains hold 499 or 500 flops.
- ``vt_census.txt`` counts 53,031 cells, 73.9% RVT, 24.5% LVT and 1.5%
  SLVT.

Releases 3.1, 4.1 and 5.1
-------------------------

Releases 3.1, 4.1 and 5.1 are the three derivatives above laid out afresh
from version 0x04 (runs c3, w3 and l6, ``runs/version_04.rst``). Each drops
into the slot of its predecessor with the same die, pins and supply pins, and
5.1 also serves the 1.1 GHz product in release 1.0's slot, signed off at
909 ps. What the chip sees of the resets changes as Resets below says. For
you the figures change as follows:

===============================  ============  ============  ============
Figure                           3.1 (c3)      4.1 (w3)      5.1 (l6)
===============================  ============  ============  ============
core_clk latest arrival at SS    283.3 ps      280.9 ps      294.2 ps
core_clk skew at SS              47.5 ps       44.4 ps       60.8 ps
cfg_clk latest arrival at SS     272.4 ps      275.7 ps      275.6 ps
Workload power at TT             76.13 mW      75.65 mW      60.85 mW
Own static drop, VDD             1.40%         1.33%         1.01%
Cells in ``vt_census.txt``       52,455        51,866        52,192
===============================  ============  ============  ============

At 1.1 GHz release 5.1 takes 55.69 mW with 2.5 mW assumed for each SRAM, and
its own drop is 0.93% of VDD. Release 3.1 times at 909 ps with +52.2 ps of
setup in the project's own routed timing session, less than 3.0's +82.1 ps,
since its worst path there is a half-cycle one, and it is not signed off at
909 ps. The block has nine synchronizer flops, none on
a chain. One of them is clocked on core_clk's falling edge through an
inverter, and it is core_clk's latest sink in 3.1.

Outline and pins
----------------

The die is 208.656 by 173.88 um (1.2:1), with its origin at the lower left
corner. Signals use M1 to M7 inside the block, and M8 and M9 carry only its
supply mesh. The LEF obstructs M1 to M9 over the block, so the top level
routes no signal across it, and the M9 supply pins are its only connections
above M7.

======  ==================================  ======  =====================
Edge    Ports                               Layers  Position
======  ==================================  ======  =====================
West    ``in_data``, ``in_valid``,          M4, M6  south part, in sample
        ``in_mark``                                 order from the south
East    ``out_data``, ``out_valid``,        M4, M6  south part, lane by
        ``out_sob``                                 lane from the south
North   ``s_axi_*``, ``cfg_clk_out``        M5, M7  west end
South   ``core_clk``, ``core_rst_n``,       M5, M7  centre, ``core_clk`` in
        ``cfg_rst_n``, ``scan_*``                   the middle
======  ==================================  ======  =====================

The LEF gives each pin's exact place. The band splitter and the equalizer
abut the west and east edges, so their pins should face the block's in the
same order.

Supply
------

The block has one supply, VDD (0.7 V) and VSS. Its supply pins are its M9
straps, 1.6 um wide every 23.76 um, VDD and VSS alternating (8 VDD and 9 VSS
shapes). Connect every strap from the top level's mesh.

The grid was sized for feed points on M9 every 50 um. The sign-off run r3
measured 9.5 mV (1.35% of VDD) of static drop inside the block with ideal
supplies on all of its M9 pins and the workload's power, which is the
block's share of the drop. The drops of the levels add, so if the drop to
the cells is held to 2.5% of VDD, the top level's grid may drop at most
1.15% of VDD up to the block's M9 pins. The figure is an estimate, since the
SRAM power is the assumed 2.5 mW a macro.

Clocks
------

core_clk enters at the south centre and drives one tree over every flop and
the eight SRAM clock pins. cfg_clk (550 MHz) is made inside the block by a
clock gate on that tree, so the block has one clock root, the ``core_clk``
pin. ``clock_latency.txt`` gives the insertion delay (earliest, mean and
latest arrival) and skew of both clocks at SS, TT and FF from the ``core_clk``
pin, on the final SPEF. In run r3 core_clk's latest arrival was 281.0 ps at SS
and its skew 39.7 ps, within the specification's 350 ps and 80 ps.

The port budgets (410 ps of input delay on the west edge, 365 ps of output
delay on the east edge) are referenced to the mean clock arrival at the
block's registers, so the insertion delay cancels at the block's side. To
close both neighbours' port registers against the same root, balance the
band splitter's launching registers and the equalizer's capturing registers
to the block's mean core_clk arrival, which ``clock_latency.txt`` gives for
each corner.

The func views (``shama_pfb_func_CORNER.lib``) hold scan_en and scan_mode low
and time core_clk at 909 ps, cfg_clk and cfg_clk_out at 1818 ps. The shift
views (``shama_pfb_shift_CORNER.lib``) hold both high, so that every clock
gate is open, and time scan_clk on the ``core_clk`` pin at 10 ns, with
cfg_clk_out carrying it. A shift view also keeps the arcs of the functional
ports, because the kit's scan flops check D whatever SE holds. Each view's
arcs start at the port, because its constraints were read without their
driving cells, so your own drivers and loads apply. The views rest on the
SRAM's typical-only timing, widened by the SRAM derate of each mode, for the
paths into and out of the macros, so those arcs are estimates.

Constraints for flat timing
---------------------------

Each ``shama_pfb_MODE_CORNER.sdc`` holds one mode at one corner with every
budget written out as a number, and every port budget referenced to the clock
pin of one register of ``shama_pfb.v``, the register whose arrival is nearest
the clock's mean at that corner. That register differs by corner, so read each
corner's file in that corner's scene. ``make handoff`` shows that OpenSTA,
reading only the kit's Liberty, ``shama_pfb.v``, ``shama_pfb.spef`` and one of
these files, gives the sign-off run's worst setup and hold slack within 1 ps
at every corner and mode (``check/views/check.log``). Note that OpenSTA passes
no clock through an ICG whose SE is held high while the gate's arc keeps the
kit's ``when`` condition, so for shift mode it must read the kit's sequential
Liberty without that condition, as the hand-off check does. The shift views
were written from the same cells.

Accuracy of the timing views
----------------------------

``make handoff`` compares every table of each Liberty view with OpenSTA's
timing of the routed layout, its SPEF and the mode's constraints, taken as
sign-off takes it, and requires each to agree within 1 ps plus the table's
interpolation error, with 5% more on a transition. Release 1.0's and 1.1's
views were issued again with the mended script in their own hand-off folders
(``runs/handoff_views.rst``, hand-off scripts of commit ``7946aa9``), and none
of the 5,466 tables of any of their six views is off. You can use these views
as they are.

The release 3.0 run issued the func views of every release once more. Release
3.0's layout put a gate behind ``scan_mode`` on the path to the AXI readies,
and the first func views of 3.0 were up to 8.2 ps short of sign-off on the
readies' clock to output at SS. Each func view now takes its late tables from
a session in which ``scan_mode`` switches and its early ones from a session in
which it is held (``runs/handoff_views.rst``, section Release 3.0: func mode).
The shift views are written as before.

Release 5.1's func view at SS is off on one arc: its early table of
``s_axi_rvalid``'s clock to rise gives 445.62 ps against sign-off's 442.99 ps,
2.63 ps late where the check allows 1.23 ps, so the view promises 2.63 ps more
hold to your side than the block gives. Take that arc 2.63 ps earlier, or time
the AXI4-Lite ports flat as below. Its other five views, and every other
table, agree with sign-off within the check's tolerance, including the
clock tree tables of its falling-edge register (``runs/handoff_views.rst``,
section Releases 3.1, 4.1 and 5.1).

The views issued before, release 1.0's and 1.1's as the release 2.0 run built
them and release 2.0's own, depart from sign-off on a few AXI4-Lite arcs. The
figures are the largest gaps at SS, TT and FF, from that run's checks
(``runs/release_2.0.rst``, section Hand-off, and ``runs/handoff_views.rst``).
A pessimistic arc asks more of your side than the block needs, and an
optimistic one promises more than it gives.

=========  =====  ===========================================  ===========  =====================
Release    Mode   Arcs                                         Direction    SS / TT / FF (ps)
=========  =====  ===========================================  ===========  =====================
1.0, 1.1   func   setup and hold of ``s_axi_bready`` and       pessimistic  13.0 / 9.3 / 6.9
                  ``s_axi_rready``
1.0, 1.1   shift  setup of ``s_axi_bready``                    pessimistic  6.5 / 4.2 / 3.0
1.0, 1.1   shift  clock to output of ``s_axi_arready``,        optimistic   4.5 / 2.7 / 1.9
                  ``s_axi_awready``, ``s_axi_wready`` (1.1
                  also ``s_axi_rvalid`` at SS)
1.0, 1.1   shift  setup of ``s_axi_arvalid`` and               optimistic   -- / 1.3 / --
                  ``s_axi_awvalid``
2.0        func   setup and hold of ``s_axi_bready`` and       pessimistic  12.1 / 8.7 / 6.5
                  ``s_axi_rready``
2.0        shift  setup of ``s_axi_bready``                    pessimistic  below 5.2
2.0        shift  clock to output of the readies               optimistic   5.2 / 3.2 / 2.9
=========  =====  ===========================================  ===========  =====================

With one of these views, either time the AXI4-Lite ports flat from
``shama_pfb.v``, ``shama_pfb.spef`` and the mode's ``shama_pfb_MODE_CORNER.sdc``,
which give sign-off's slack within 1 ps, or keep a margin. The pessimistic
arcs are safe as they are and cost at most 13 ps of the 1000 ps input
budget. For the optimistic ones, add 6 ps to the clock to output of every
AXI4-Lite output and to the setup of every AXI4-Lite input in the shift views
at every corner. Against the 4 ns output budget of a 10 ns shift period that
margin is small.

AXI4-Lite and cfg_clk_out
-------------------------

``cfg_clk_out`` leaves the block beside the AXI4-Lite pins and carries
cfg_clk's edges, which fall on every other core_clk edge. The control fabric
clocks its side of the AXI4-Lite port from ``cfg_clk_out``, so that both
sides share one phase whatever core_clk edge ended the cfg reset. The port
budgets are referenced to ``cfg_clk_out`` at the block's pin: an input must
arrive at most 1000 ps after the ``cfg_clk_out`` edge and change no earlier
than that edge, and the block's outputs are valid by 818 ps after the edge
(1000 ps before the next one) and hold until it. The fabric's wires and its
clock distribution from ``cfg_clk_out`` must fit in those 1000 ps.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are active low, asserted asynchronously and
released through synchronizers inside the block, so they need no timing at
release beyond a bound of one core_clk period on their assertion, which the
SDC keeps. Each must be held low for at least 4 core_clk cycles, with
core_clk running. The interface page (Clocks and resets) says what each reset
alone does, when the AXI4-Lite readies rise after it, and what happens to an
apply or a clear in flight. In short:

- After ``core_rst_n`` the datapath and lanes are idle for 2 cycles after
  release, the core copies of the settings are zero, and the core runs with
  ingest disabled until software applies its settings again. The register
  file keeps its contents.
- After ``cfg_rst_n`` cfg_clk and ``cfg_clk_out`` restart on the fourth
  core_clk edge after release, and the AXI4-Lite readies rise at most 8
  core_clk cycles after release. The core keeps streaming through it.

In version 0x04 (releases 3.1, 4.1 and 5.1) nothing acts on a reset's
assertion at a clock edge that it cannot meet whole:

- The AXI4-Lite readies change only on cfg_clk edges. They may take a
  transfer on the first two cfg_clk edges after ``core_rst_n`` falls, and such
  a transfer counts as taken before the reset: a write is performed and
  answered, and its apply or clear has no effect. They are low from the
  second edge until the second cfg_clk edge after release.
- cfg_clk and ``cfg_clk_out`` may give one more whole edge, on the first or
  second core_clk edge after ``cfg_rst_n`` falls, so the fabric must take an
  edge that comes just after it asserts the reset.
- An apply or a clear is dropped by a ``cfg_rst_n`` asserted at least half a
  core_clk period before the core_clk edge that takes it, kept by one
  asserted after that edge, and either, in full, in between.

Releases 1.0 to 5.0 stop the readies and the divided clocks at once. There a
reset that falls within a few picoseconds of a clock edge can leave a
handshake, an apply or a clear partly taken, or cut a pulse of
``cfg_clk_out`` short (``doc/interface.rst``, section Versions).

A power-up sequence holds both resets low together for at least 4 core_clk
cycles, then releases them in any order, and waits for the readies before the
first AXI4-Lite access.

Scan
----

Every flop is a scan flop except the 8 reset synchronizer flops, 9 in
version 0x04, where the cfg reset has a falling-edge stage for the core. The 16
chains run from ``scan_in[k]`` to ``scan_out[k]``, 499 or 500 flops long
(``scan_chains.txt``). Each scan flop takes SI from the inverted output of the
one before it, so a chain inverts its bit at every flop, and the chain table
says for each chain whether its ``scan_out`` is inverted against its
``scan_in``. Chain 0 has one lockup latch (``scan_lockup_0``, a negative level
latch), where it passes from the cfg_clk branch of the tree to the core_clk
branch.

Shift runs ``core_clk`` as scan_clk at 100 MHz with ``scan_en`` and
``scan_mode`` high: ``scan_mode`` holds every clock gate open, the divider
gate of cfg_clk included, and holds the reset synchronizers' outputs released,
so neither reset acts in shift.
``shama_pfb_shift_CORNER.sdc`` gives these by case analysis and times every
port with 40% of the scan period on each side. The shift of all 16 chains was
simulated on the final netlist without timing (``make scan-shift``). Scan
capture has not been simulated, and no ATPG patterns are delivered.

Vt census
---------

``vt_census.txt`` counts every standard cell but taps, fill and decap. In
run r3 that is 50,660 cells, 78.3% RVT, 20.9% LVT and 0.8% SLVT, within the
specification's leakage budget (SLVT at most 35%, RVT at least 30%).

What rests on an estimate
-------------------------

- The SRAM's timing view is typical-only, so every path into or out of the
  macros, at SS and FF alike, carries a wider derate and is an estimate.
- The SRAM has no layout, so the GDS holds empty cells for it, DRC and LVS
  took it as a black box at its LEF pins, and the top-level GDS merge must
  bring the real macro.
- Power (69.0 mW in run r3's workload, 45.1 mW of it in the SRAMs) and the IR
  drop rest on the assumed 2.5 mW a SRAM.
