Shama-PFB plan
==============

Shama-PFB is the ingest slice of one polyphase channelizer in the coherent
receive DSP. It takes eight complex samples a cycle from the band splitter,
splits the 8.8 GSa/s sub-band into eight subcarriers with an eight-branch
polyphase filter and an 8-point DFT, stores each subcarrier in its own SRAM and
reads overlapping 256-sample blocks out to the equalizer on eight lanes. It
runs at 1.1 GHz (909 ps) and is hardened flat on ASAP7 as one level,
``shama_pfb``, with eight ``fakeram_256x128`` macros. The DSP carries eight
instances, one per polarization and coarse sub-band.

What the block does at its ports and registers, bit for bit and cycle for
cycle, is in the interface page. This page gives its structure, clocking,
floorplan and budgets.

Units
-----

Every unit is one module in one file. The top instantiates them and holds no
logic of its own.

===========================  =================================================
Module                       Contents
===========================  =================================================
``pfb_ingest``               input port register for data, valid and marker
``pfb_commutator``           previous-frame register, rotation by phase, the
                             E1 to E3 valid and marker flops
``pfb_branch`` (8)           E1 sample register, delay line of TAPS-1
                             samples, Booth-recoded coefficient copies,
                             partial products and 4:2 compressor tree (E2),
                             final addition, rounding and saturation (E3)
``pfb_dft8``                 radix-2 8-point DFT, E4 to E7
``pfb_subcarrier`` (8)       output rounding (E8), pack register, SRAM, read
                             buffer and lane register
``pfb_block_control``        block sequence, marker handling, write and read
                             addresses and lane control for all eight buffers
``pfb_lane_out``             ``out_*`` port registers in one column at the
                             east edge
``pfb_core_control``         core_clk copies of phase and enables, apply and
                             clear requests, sticky status and counters
``pfb_regs``                 AXI4-Lite slave and register file on cfg_clk
``pfb_clocking``             cfg_clk divider and clock gates, reset
                             synchronizers
``sram_256x128``,            wrappers, the only modules that name kit cells
``clock_gate``,              or the macro
``reset_sync``
===========================  =================================================

The sizing parameter is ``TAPS``, taps per branch. It changes area only, never
throughput or latency, and the register map always has room for five taps.

Pipeline
--------

Edges are counted from the input port register capturing a frame.

=====  ===================  ================================================
Edge   Register             Work
=====  ===================  ================================================
0      E0                   input port register
1      E1                   rotated frame, in each branch band
2      E2                   Booth partial products of all taps, reduced to
                            carry-save form
3      E3                   final addition, rounding, saturation to 14 bits
4      E4                   DFT stage 1
5      E5                   DFT stage 2 with the trivial twiddles
6      E6                   the 2896/4096 products
7      E7                   DFT stage 3, exact 18-bit values
8      E8                   rounding and saturation to 16 bits into a pack
                            slot
11                          fourth sample of a word in its slot
12                          SRAM captures the word
=====  ===================  ================================================

At phase 0 the latency is 12. Samples that the commutator carries into the
next frame reach the SRAM at 13, so no edge is spare. Every stage register is
enabled by the valid that travels with its own data, and there are no
multicycle paths.

The E2 cone is the longest path. It is fixed in the RTL structure: the
coefficient copies hold radix-4 Booth digits, so a product of an 8-bit sample
and a 9-bit coefficient is five partial-product rows, and one tree of 4:2
compressors reduces the TAPS x 5 rows of a branch to two vectors. The final
addition has a stage of its own.

Clocks and resets
-----------------

================  ==========================================  ==========
Clock             Source                                      Period
================  ==========================================  ==========
``core_clk``      port ``core_clk``                           909 ps
``cfg_clk``       a clock gate on the core tree, enabled on   1818 ps
                  every other cycle by a toggle flop
``cfg_clk_out``   a second gate with the same enable, on the  1818 ps
                  port
``scan_clk``      port ``core_clk`` in shift mode             10 ns
================  ==========================================  ==========

cfg_clk is a generated clock with edges 1, 2 and 5 of core_clk. It shares the
core tree down to its gate, so paths between the two clocks are timed as
synchronous paths, never cut. The control fabric clocks its side of the
AXI4-Lite port from ``cfg_clk_out``, and the AXI port delays are referenced to
it. In scan_mode both gates are held open, so no clock mux is needed.

Each domain has its own reset, asserted asynchronously and released through
two-flop synchronizers. Four synchronizers serve the block: ``core_rst_n`` on
core_clk for the core, ``cfg_rst_n`` on core_clk for the toggle flop,
``cfg_rst_n`` on cfg_clk for the register file, and ``core_rst_n`` on cfg_clk
to hold the AXI readies low while the core is in reset. They are the only
flops without scan, and scan_mode holds their outputs inactive. Every other
flop takes its reset synchronously, because the kit's scan flops have no
reset pin. Version 0x04 makes the fourth sample the assertion as well, and
adds a falling-edge stage of the cfg reset for the core's takes (section
Version 0x04: the reset crossings).

There are two modes. ``func`` runs core_clk and cfg_clk with scan_en and
scan_mode low. ``shift`` runs scan_clk at 100 MHz with scan_en and scan_mode
high, through 16 chains.

Budgets
-------

=======================  =====================================================
Item                     Budget
=======================  =====================================================
Setup at SS              909 ps less 27 ps of uncertainty, 5% derate on cells
                         and nets, 10% on the SRAM's typical-only view
Hold at FF               8 ps of uncertainty
E2 logic                 882 ps less clock to output and setup of the flops
                         (about 70 ps), less 5%, about 775 ps
Input ports              410 ps outside, 472 ps inside for the port register
Output ports             365 ps outside, 517 ps inside from the port register
AXI4-Lite ports          1000 ps outside on 1818 ps, 791 ps inside
Insertion delay          350 ps on core_clk, 420 ps on cfg_clk
Skew                     80 ps in each domain, over every flop and the eight
                         SRAM clock pins
IR drop                  2.5% of VDD per rail, with 2.5 mW per SRAM (an
                         estimate)
=======================  =====================================================

Both neighbours close their port registers against the same clock root, so
the port budgets count from the mean clock arrival at the port registers and
the insertion delay cancels out of them.

Taps
----

TAPS is 5. The trial synthesized the design at 3, 4 and 5 taps: 31,780,
37,259 and 42,571 cells, against the specification's estimate of about 52,000
placed cells. At 5 taps the placed design has 45,256 cells before the clock
tree and hold repair, the nearest to the estimate, and its Vt census after
placement is 4.2% SLVT and 62.5% RVT. The run record ``runs/taps.rst`` gives
the figures and the reasons.

Floorplan
---------

The outline is set from the synthesized netlist. With scan flops the standard
cells take about 6,750 um2 and the eight macros 11,236 um2, so 52% starting
utilization asks for a core of about 34,600 um2. At 1.2:1 that is 203.8 by
169.8 um. On the placement grid step of 2.16 um, which every row, site and
track shares, the core is 203.04 by 170.64 um (1.19:1, 51.9%).

The outline is the die, which is 1.2:1 exactly: 208.656 by 173.88 um
(36,281 um2). The core keeps margins of one grid step (2.16 um) on the west
and south, so it stays on every grid, and the east and north margins (3.456
and 1.08 um) take up the difference. The die height is a whole number of
rows, so its width falls on the site grid. This outline is frozen with the
RTL.

The core is less than 185 um high, so the macros stand in one row along the
north edge, flush with it. Each macro is 16.72 by 84 um with all its pins on
one long edge, so the row is four face-to-face pairs, MY then R0, each pair
facing a channel of 17.12 um. The backs of the mirrored macros stand at
least 0.072 um apart, the widest spacing of the macro's obstruction layers,
so the router can pass between them. A channel holds the pack registers, read
buffers and lane registers of its two subcarriers and their SRAM hold buffers
(432 um2 of cells at 52%). The row takes 202 um of the 203 um of core width,
and the rest of the logic fills the 86 um high strip below it.

Data flows west to east. The ``in_*`` pins are on the west edge in sample
order, so the input register and commutator sit at the west end of the
logic strip, with the branch filters east of them and the DFT central under
the macro row. The ``out_*`` pins are on the east edge, lane after lane on two
horizontal layers (M4 and M6), below the macro row. Their 528 port registers
are held in one column at the east edge by a placement region, so their clock
arrivals stay close together. The AXI4-Lite pins and ``cfg_clk_out`` are on
the north edge at its west end, and the clock, resets and scan pins at the
south centre, where the clock root sits.

Each macro has a halo of 1.08 um on its pin edge and 0.54 um elsewhere, and
the middle of each channel is a soft placement blockage, so global placement
keeps logic from the far side out of the channels and leaves room for hold
buffers. In the placement the branch filters cluster in the west half of the
logic strip rather than in eight ordered bands, since no region holds them.

Power grid
----------

M1 and M2 carry the rails. Vertical M5 straps, 0.12 um wide every 6.48 um,
run over the rows and the macros and tie the macros' M4 power pins to the
upper grid. M8 straps of 0.8 um every 10.8 um and M9 straps of 1.6 um every
23.76 um form the mesh, and M6 and M7 carry only the via stacks between M5 and
M8, so signals keep all of M1 to M7. Each stack takes at most 8 rows of cuts,
which keeps its M6 pad at 0.6 um, under the 640 nm that M6 allows. The grid
was sized for 64 mW (the flops, the other cells at 20% activity and 2.5 mW for
each SRAM, plus 20%) with feed points on M9 every 50 um, which gives an
estimated 7.6 mV of static drop per rail against the 17.5 mV (2.5% of 0.70 V)
allowed. The sign-off run r3 on the routed block, with the workload's power
and the supply fed over the block's M9 pins, measures 9.5 mV (1.35%), and
that figure too rests on the assumed SRAM power.

Clock tree
----------

One tree is built from the south-centre root. cfg_clk is a branch of it
behind its gate, and the eight SRAM clock pins hang on the register tree, not
on a tree of their own. The trunk is routed under a rule of double width and
double spacing. The targets are 350 ps of insertion on core_clk and 420 ps on
cfg_clk at every corner, and 80 ps of skew in each domain over every flop and
the eight SRAM clock pins. Clock buffers use LVT, or SLVT where insertion
needs it. Each pipeline stage, delay line, coefficient copy, pack slot, read
buffer entry and lane register sits behind a clock gate on its own enable.

Vt plan
-------

The census counts every standard cell but taps, end caps, fill and decap. It
must stay at most 35% SLVT and at least 30% RVT, with setup and hold met at
SS and FF. Synthesis maps the branch filters with SLVT logic and the rest RVT
first and LVT where slack needs it. The placer's repair then moves cells
between flavours by slack, and at placement the E2 cones keep only a small
share of SLVT. Hold buffers are RVT. After routing, the Vt recovery stage moves SLVT
cells to LVT and LVT cells to RVT wherever setup at SS keeps 16 ps and hold
keeps its slack, which leaves 0.8% SLVT and 78.3% RVT in run r3.

RTL freeze
----------

The RTL is frozen at commit ``b164dc9``, the last commit that changes
``rtl/``, with TAPS 5. At freeze the floorplan check
(``scripts/check_floorplan.tcl``) measures a starting utilization of 51.9%:
6,757 um2 of standard cells with scan flops and 11,236 um2 of macros in a core
of 34,647 um2. The outline is a die of 208.656 by 173.88 um (1.2:1) around a
core of 203.04 by 170.64 um. From here on an RTL change needs a reason from a
report, a review or a failing test, and the outline stays as it is.

The first freeze had a die of 207.36 by 174.96 um, with equal margins of
2.16 um, which is 1.185:1. The specification fixes the die at 1.2:1, and only
the core needs the placement grid, so the die was redrawn at 1.2:1 with
margins that differ by side. The core, the macros and the netlist did not
change. The floorplan check holds the die to 1.2:1 within 0.1% and the
starting utilization to 52% within 0.5 points.

The 1.2 GHz grade
-----------------

A second grade of the block runs core_clk at 833 ps and cfg_clk at 1666 ps,
for a 9.6 GSa/s sub-band. It is version 0x02's function, cycle for cycle,
laid out afresh from the RTL rather than as an ECO of release 1.1. TAPS stays
5, the latency bound stays 13 cycles and no stage is added, so the time that
the shorter period takes must be found inside the existing stages. The
grade's sources are the version 0x02 sources with the grade's own patches,
which today only set the period to 833 ps in the constraints. Its design
description is generated from release 1.0's with the 833 ps clock, and every
bench run gets the same period, so the workload that the power figure comes
from runs at the period of the constraints.

=======================  =====================================================
Item                     Budget at 833 ps
=======================  =====================================================
Setup at SS              833 ps less 27 ps of uncertainty, 806 ps, with the
                         same derates as at 909 ps
Hold at FF               8 ps of uncertainty
A stage's logic          806 ps less about 70 ps for the flops, less 5%,
                         about 700 ps
Input ports              410 ps outside, 396 ps inside for the port register
Output ports             365 ps outside, 441 ps inside from the port register
AXI4-Lite ports          1000 ps outside on 1666 ps, 639 ps inside
Insertion delay          350 ps on core_clk, 420 ps on cfg_clk, at SS, TT
                         and FF
Skew                     80 ps in each domain
Vt census                at most 35% SLVT, at least 30% RVT
Power                    80 mW on the workload at TT, with 2.75 mW per SRAM
IR drop                  2.5% of VDD per rail
Cells                    104,000 planned
=======================  =====================================================

The neighbours keep the delays they have at 1.1 GHz, so the port paths
inside the block lose the full 76 ps of the period (152 ps on the AXI4-Lite
port).

The power limit starts from run r3, which measured 69.0 mW on the workload at
TT, 45.1 mW of it the SRAMs. Nearly all of it scales with frequency, so at
1.2 GHz it is 69.0 x 909 / 833 = 75.3 mW, and the assumed power of each SRAM
scales from 2.5 to 2.75 mW. Two items are added: 5% more switching in the
logic for the sizing that 833 ps needs, and the cells' leakage at the Vt
limits. In r3 the cells leak about 0.02 mW at TT (the SRAMs take the rest of
its 1.05 mW), and at 35% SLVT they would leak about 0.2 mW. Together the two
add about 1.4 mW, which gives about 76.7 mW against the limit of 80 mW. The
Vt mix thus moves the power figure by a fraction of a milliwatt, and Vt is
chosen for timing within the census limits.

The cell count carries the same bar as at 1.1 GHz. The specification's
estimate is about 52,000 placed cells before sizing. The planned size is
104,000, twice the estimate, because synthesis settings alone can move the
count by half, and sign-off allows the synthesized netlist 1.5 times the
planned size (156,000 cells, buffers and ties aside).

The grade keeps release 1.0's die (208.656 by 173.88 um), core, ports, pins
and pin order, so that either grade fits the same slot of the chip
floorplan. Sign-off compares the outline, pins and pin order with release
1.0's final layout. The floorplan step runs again with release 1.0's cell
area at freeze, so it draws the same outline. The power grid is built by the
same scripts, with
signals on M1 to M7 and M8 and M9 for the supply. Its power estimate is taken
at 833 ps with 2.75 mW for each SRAM, 70.4 mW against release 1.0's 64.1 mW.
Scaled from r3's 9.5 mV at 69.0 mW, the static drop at 80 mW would be about 11 mV against the 17.5 mV
allowed. The grade measured 8.0 mV (1.14%) at 75.7 mW. Macro placement, cell placement, the
scan chains, the clock tree and the routing are the grade's own, made from
its netlist.

Timing is closed from a trial of the grade at 833 ps, whose record gives the
worst slack of each stage. The levers are used in this order, each only
where the trial shows a deficit:

1. The structure of a stage's final addition. Where a stage ends in a wide
   carry chain, its final adder becomes a parallel-prefix adder, or the stage
   hands its result on in carry-save form and the next stage does the
   addition. Either is a patch on the version 0x02 sources, and neither adds
   a cycle.
2. Vt, within the 35% SLVT cap.
3. Useful skew, within the 80 ps skew target of each domain.
4. Sizing and placement.

The flow's setup repair after the clock tree sizes cells and swaps their Vt
by itself. Each change is recorded with the slack of its path before and
after it.

At 909 ps the worst path is the E6 twiddle product, which had +30.6 ps in r3
before the Vt recovery, with its cone at SLVT. Taking the 76 ps off, the plan
expected it about 45 ps short even at SLVT. Recoding the constant gains
nothing: 2896/4096 is 181/256, and 181 has five nonzero digits in binary
(10110101) and in canonical signed digits (256 - 64 - 16 + 4 + 1) alike.

The trial measured otherwise, because the flow repairs each stage to the
period it is given (``runs/grade_1200.rst``). At placement, before timing
repair, E7's stage-3 sums were 48.9 ps short, each a ripple of eleven full
adders, E2 was 8.7 ps short, and E6 had +13.5 ps. Parallel-prefix adders in
E6 and E7 took them to +44.2 and +75.4 ps, but after the flow's repair they
gained only 5 ps and cost 2,844 cells. The unchanged version 0x02 sources met
every target with the flow's sizing and Vt swaps, so the grade keeps them.

Spare cells of the grade
------------------------

From release 2.1 the grade is a production base: a small fix after its base
layers are frozen is made in metal and vias alone, from spare cells that the
base already holds. The spares belong to the grade only. Releases 1.0 and 1.1
carry none and rebuild as they were.

A metal-only change is expected in the control and status logic: the
register file, the block reader, the commutator's control, the counters and
the sticky flags, up to about 20 gates and two flops at one place. The
datapath stages E1 to E9, the reset synchronizers and the clock gates are out
of that scope, since the spares hold no reset flop and no clock gate, and a
datapath fix would need more cells than a group holds.

The placement stage creates the groups after global placement and before
port buffering, repair and legalization, so that the legalizer, the clock
tree and every timing repair see them (``flow/spare_cells.tcl``). The groups
stand on a grid that leaves no logic cell more than 20 um (Manhattan) from a
spare of each kind:

=======================  =====================================================
Item                     Value
=======================  =====================================================
Logic strip              the core south of the macro row, 203.04 x 86.64 um,
                         in 10 x 5 tiles of 20.30 x 17.33 um, one group at the
                         centre of each, 19 um from centre to corner
Macro channels           four groups along each of the four channels, every
                         21 um, at the centre of the channel's rows
Groups                   66, named ``spare_g0`` to ``spare_g65``
Cells                    924, 14 a group, about 1.8% of the placed cells
Largest distance         19.6 um from a logic cell to a spare of some kind, on
                         the final layout of run h1
=======================  =====================================================

Each group holds the cells below. A third of its gates are LVT so that a fix
on a path with little slack can still close, and the buffers are of larger
drive for a fix that must carry a signal across the group's reach.

=========  ==================  =====  ===============================================
Kind       Cell                Count  Use
=========  ==================  =====  ===============================================
flop       SDFHx1 (RVT)        2      a register, the kind that scan insertion uses
nand2      NAND2x1, LVT, RVT   2
nor2       NOR2x1, LVT, RVT    2
inv        INVx2, LVT, RVT     2
buf        BUFx4, LVT, RVT     2
aoi22      AOI22x1 (RVT)       1
oai22      OAI22x1 (RVT)       1
xor2       XOR2x1 (RVT)        1
tie        TIELOx1 (RVT)       1      holds every input of the group low
=========  ==================  =====  ===============================================

Every gate input and the flops' D, SE and SI pins are on the group's own tie
net, and every output is left open, so that a spare switches nothing and a
fix needs no cut outside its own net. The flops' clock pins hang on the
ungated core_clk tree as ordinary sinks. A spare flop therefore has its clock
already balanced, no register pin is unclocked in either mode, and the clock
figures count the 132 spare flops. The spares stay off the 16 scan chains:
the stitcher and the chain tracer skip ``spare_*`` by name, and the floorplan
check lists them. The gates, ties and tie nets are dont_touch, so that no
repair removes or resizes them. The flops are not, because the tree builder
stops on a dont_touch sink. The census of spares (``make
grade-spare-census``) checks every group's cells, ties, open outputs and
clocks and the distance table on the placement in CI and on the final layout
before release.

A spare is put to use by metal and vias alone. A gate is joined into a cone
by moving its inputs from the tie net to the cone's nets and routing its
output to the load whose pin is moved off the old driver. A spare flop joins
the function in the same way, with its D from the new logic and its QN to its
loads. To put it on a chain, its SI is moved to the scan output of a
neighbouring chain flop and the next flop's SI is moved to the spare's QN.
The chain grows by one flop, and its report is written again for the shift
test. Its SE moves to the nearest scan enable net. The ECO stage
``flow/eco_metal.tcl`` routes such a change incrementally and fails if any
cell was added, removed, moved or resized.

Release 2.2 is the first such change: version 0x03's input gap flag in 13
spares of groups 57, 51 and 50, with the flag in ``spare_g57_flop_0`` on
chain 5 (``eco/version_03/README.rst``). A chain must stay within one flop of
the others, so a spare flop joins a chain of 499 flops, between two flops of
its own clock domain. The spare census then lists the spares in use and
counts the intact ones of each kind, and reports their reach without judging
it, since no metal-only change can restore it.

A metal-only change can neither resize nor swap a cell, so the Vt recovery
keeps a larger setup margin on the fan-in of the control registers and their
clock gates than elsewhere: 60 ps against 6 ps. One gate level of release
1.1's patch took 80 ps at SS on RVT (the mean of the seven gates on its worst
path, with the fanout and wires such a fix has). An LVT gate is about 1.4
times as fast, so 60 ps leaves room for one level of LVT spare logic and its
detour. The recovery cannot add margin where routing left less, so a control
path that left routing below 60 ps keeps what it had. The stage slacks of
the control logic are in the release record.

Release 2.1 also keeps release 1.0's supply pins. The slot of the chip
floorplan fixes the M9 straps as it fixes the signal pins, so the grade keeps
1.0's M9 pitch, offset and width, and its LEF equals 1.0's in every signal and
supply pin. The grid step's power estimate, which still sizes M8, is taken at
833 ps with 2.75 mW for each SRAM, and its log gives the M9 pitch that it
would have chosen (21.60 um).

The compact derivative
----------------------

Release 3.0 is the 1.2 GHz grade for a slot of the chip floorplan about a
fifth smaller. It runs version 0x03, the function of release 2.2 (STATUS bit
17 is the input gap flag and ID bits 15-8 read 0x03), with core_clk at 833 ps
and cfg_clk at 1,666 ps. It is laid out afresh from the RTL as a production
block with spare cells. The level and its sign-off configuration are named
``shama_pfb_1200_compact``, and its modes, clocks and port prefixes are those
of every other level. Releases 1.0, 1.1, 2.1 and 2.2 do not change.

The sources are the grade's version 0x02 tree with version 0x03's model,
bench and RTL patches, at TAPS 5. The derivative has its own synthesis step,
which renames nothing, so the flag register keeps its RTL name
``u_core_control.input_gap`` and is an ordinary scan flop (on chain 2 in run
c1). The name ``spare_g57_flop_0`` belongs to release 2.2's metal-only change
alone. You run any flow target on the derivative as ``make compact-<target>``
(``make compact-place``, ``make compact-6_final.gds``), and its layout is
built in ``build/shama_pfb_1200_compact``. Figures in this section are from
run c1, the trial placement and first full pass of the flow, or from run c2,
the layout signed off (``runs/compact_1200.rst``).

Outline
~~~~~~~

The grade's die is set by 52% starting utilization, although the macros
take 62% of the placed area and need none of the room that placement leaves
for cells. The derivative starts at 65%.

The first synthesis at 833 ps gave 43,087 cells, 7,989 flops and 147 clock
gates. The standard cells take 6,225.7 um2, or 6,808.1 um2 with every flop
counted as its scan flop, and the eight macros 8 x 1,404.5 = 11,235.8 um2.
The specification's die-area band of 28,900 to 29,900 um2 holds for about
6,500 to 7,350 um2 of cells at 65%, so this area is inside it and the
die-area goal is not pending. The outline is frozen from this synthesis
(``COMPACT_OUTLINE_CELL_AREA`` is 6808.1), as the grade's is frozen from
release 1.0's.

At 65% the cells and macros ask for a core of 27,760 um2. On the 2.16 um
placement grid the core is 85 by 70 steps, and the die is 19.7% smaller than
the grade's:

=====================  ======================================================
Item                   Value
=====================  ======================================================
Core                   183.60 x 151.20 um, 1.214:1
Starting utilization   65.00%, cells with scan flops and macros over the
                       core
Die                    186.948 x 155.790 um, 1.2000:1, 29,124.6 um2, 577
                       rows high
Margins                west 2.160, south 2.160, east 1.188, north 2.430 um
Grade's die            208.656 x 173.880 um, 36,281.1 um2
=====================  ======================================================

The west and south margins are one grid step, so the core and the supply
straps keep release 1.0's offset from the die corner. The east and north
margins float, so that the die is exactly 1.2:1 and a whole number of rows
high. With release 2.1's fixed margins no outline meets 65% and 1.2:1
together. The spare cells are not counted in the utilization, because they
are added after global placement and the floorplan check takes its cell area
from the synthesized netlist. On the placement of run c1 the 728 spares take
99.3 um2, 0.36 points of the core.

Macro row and channels
~~~~~~~~~~~~~~~~~~~~~~

The core is less than two macro heights (168 um) high, so the macros stand
in one row, flush with the core's north edge (y = 69.36 um, top at
153.36 um). They form four face-to-face pairs, MY then R0, west to east:

==========  =======  ===========  ==========  =======  ===========
Subcarrier  x (um)   Orientation  Subcarrier  x (um)   Orientation
==========  =======  ===========  ==========  =======  ===========
0           2.648    MY           4           94.232   MY
1           31.632   R0           5           123.216  R0
2           48.440   MY           6           140.024  MY
3           77.424   R0           7           169.008  R0
==========  =======  ===========  ==========  =======  ===========

The row holds 133.76 um of macros in a 183.60 um core, which leaves 49.0 um
for the four channels (68.5 um in release 2.1). The channels take equal
shares of it (``FLOORPLAN_CHANNEL_SHARES`` is "1 1 1 1"), 12.26 um between
facing pin edges. After the 1.08 um pin halo on each side, a channel's rows
are 10.1 um wide with a tap cell at each end. Release 2.1 required rows of
14 um, but the derivative allows 6 um (``FLOORPLAN_CHANNEL_ROW_MIN``),
because sign-off only needs every cell within 30 um of a tap. The backs of
neighbouring pairs stand 0.088 um apart.

The design review (Review of release 3.0, U3) expected the westmost channel
to be overfull, since it would also hold the register file beside the AXI
pins. The trial placement, before the clock tree, measured each region with
``scripts/channel_report.tcl`` (cells, spares and taps over row area):

=================  =======  ===================
Region             Density  Register-file flops
=================  =======  ===================
channel 0-1        35.0%    106
channel 2-3        34.3%    0
channel 4-5        36.9%    0
channel 6-7        32.6%    0
logic strip        49.9%    371
=================  =======  ===================

A global route with the routing stage's 25% layer adjustments and no rip-up
found 110 congested gcells, none at the macro pin edges (3 um strips) or
elsewhere in the channels, 103 in the logic strip and 7 elsewhere. The full
global route of the placement ended with no overflow. The channels therefore
stay equal and the register file is left to placement. Placement kept its
AXI side (106 flops) in the westmost channel under the AXI pins and took the
360 coefficient registers into the west half of the logic strip, among the
branch filters. Setup at placement, with ideal clocks at SS, was -19.5 ps on
core_clk (11 of 9,247 endpoints), against -48.9 ps in release 2.1's trial
(run h1).

Pins
~~~~

Every port keeps release 2.1's name, edge and order along its edge, and only
the positions and pitch change. The ``in_*`` and ``out_*`` pins fit below
the macro row, from 2.2 to 68.3 um, on M4 and M6 alternately. The 528
``out_*`` pins stand 0.125 um apart, so pins of one layer are 0.25 um apart,
which is more than five M4 tracks (0.048 um) and nearly four M6 tracks
(0.064 um). The AXI4-Lite pins and ``cfg_clk_out`` stay where they were on
the north edge, and the 37 clock, reset and scan pins are centred under the
core's centre (94.0 um) at the grade's pitch. The interface page gives each
edge beside release 2.1's.

Power grid
~~~~~~~~~~

The M9 straps keep release 1.0's pitch (23.76 um), width (1.6 um) and offset
from the die's corner, so they meet the chip's mesh (design review, U1).
Only their number follows the die, 15 straps against 17. M8 is sized for the
derivative's current density, with 0.8 um straps every 8.64 um (10.80 um in
release 2.1), and M5 keeps 0.12 um straps every 6.48 um over the rows and the
macros. The estimate is 70.4 mW at 833 ps with 2.75 mW for each SRAM, which
is 2.53 W/mm2 against 2.03 W/mm2 in release 2.1. The grid step of run c1
reports:

=============  ===========================  ==============
Grid           Straps                       Estimated drop
=============  ===========================  ==============
M1/M2 rails    0.018 um                     0.14 mV
M5             0.120 um every 6.48 um       0.85 mV
M8             0.800 um every 8.64 um       0.93 mV
M9             1.600 um every 23.76 um      5.98 mV
Vias                                        1.22 mV
Total                                       9.11 mV (1.30%)
=============  ===========================  ==============

The limit is 17.5 mV per rail. Sized for the estimate alone, M9 would have
stood every 17.28 um.

Spare cells
~~~~~~~~~~~

The derivative keeps release 2.1's rule. Every logic cell has a spare of
each kind within about 20 um, groups stand only where logic is, the spares
stay off the chains, and the spare flops hang on the ungated core_clk tree.
The logic strip below the macro row (183.60 x 67.20 um) is cut into 9 x 4
tiles of 20.40 x 16.80 um with one group in each, and each channel holds
four groups. That gives 52 groups, 36 in the strip and 16 along the
channels, and 728 cells.

Clock tree and Vt
~~~~~~~~~~~~~~~~~

The clock tree has the grade's structure, one tree from the south-centre
root with cfg_clk behind its gate and the SRAM clock pins on the register
tree. Its limits are 350 ps of insertion on core_clk and 420 ps on cfg_clk,
and 80 ps of skew in each domain.

The Vt census must stay at most 35% SLVT and at least 30% RVT. The Vt
recovery keeps release 2.1's 60 ps setup margin on the fan-in of the control
registers and their clock gates (3,262 cells), so that a metal-only fix still
has room. In the derivative it also holds the control paths as a whole at
that margin after each batch (``VT_CONTROL_PATHS``), because in run c1 one
batch took the block control from +177 to +33 ps while every cell in it
looked at the path's full slack. After the recovery, run c2 counts 74.1% RVT,
24.0% LVT and 1.9% SLVT of 53,135 cells, and the control registers keep at
least 60.9 ps. Sign-off of c2 read +6.1 ps of setup at SS and +10.9 ps of
hold at FF in func and shift.

Budgets
~~~~~~~

The timing, port, power, IR drop and Vt budgets are the grade's at 833 ps.
The derivative adds these:

=======================  =====================================================
Item                     Budget
=======================  =====================================================
Die area                 28,900 to 29,900 um2
Die aspect               1.2:1 within 0.1%
Starting utilization     65% within 0.5 point, spares not counted
Channel rows             at least 6 um wide, a tap cell at each end
Spare reach              a spare of each kind within about 20 um of every
                         logic cell
Control-logic margin     60 ps of setup at SS after the Vt recovery, where
                         routing left it
=======================  =====================================================

The four-macro derivative
-------------------------

Release 4.0 is the 1.2 GHz grade with the kit's 256-word by 256-bit macro,
``fakeram7_256x256``, in place of each two 256x128 macros. It runs version
0x03, the function of releases 2.2 and 3.0, cycle for cycle, with core_clk at
833 ps and cfg_clk at 1,666 ps. It is laid out afresh from the RTL in release
2.1's die with 2.1's ports, pins, pin order and supply pins, so it drops into
the slot of releases 2.1 and 2.2 and the chip changes nothing at the pins. The
level and its sign-off configuration are named ``shama_pfb_1200_w256``, and
its modes, clocks and port prefixes are those of every other level. Releases
1.0, 1.1, 2.1, 2.2 and 3.0 do not change and rebuild byte for byte.

You run any flow target on the derivative as ``make w256-<target>`` (``make
w256-place``, ``make w256-6_final.gds``), and its layout is built in
``build/shama_pfb_1200_w256``. Figures in this section come from run w1, the
trial of both arrangements, or from the runs that follow it in
``runs/w256_1200.rst``.

Pairs of subcarriers
~~~~~~~~~~~~~~~~~~~~

All eight subcarriers number their samples together, write their words on the
same edge at the same address, and start their blocks on the same cycle, and
one enable, write strobe and address from the block control already reach all
eight buffers. Reads do not depend on the lane enables. Subcarriers 2k and
2k+1 therefore share macro k, with one address, one write strobe and one chip
enable for the pair, and no write mask, since both halves are always written
together. The subcarrier unit no longer holds its SRAM. It sends its packed
word out and takes its read word in, and the top holds four pair wrappers
(``sram_256x256_pair``). The interface page gives the word layout and the
instance names.

The sources are the grade's version 0x02 tree with version 0x03's patches and
then the pairing patches (``w256_1200/rtl.patch`` and
``w256_1200/bench.patch``), at TAPS 5. The bench patch adds a 256x256 twin of
the bench's SRAM model, because the kit's model ORs a write into the word, and
a ``+lanes`` plusarg for the workload, which runs once more with the odd lanes
alone.

The macro and its pin edge
~~~~~~~~~~~~~~~~~~~~~~~~~~

A ``fakeram7_256x256`` is 33.25 um wide and 84 um tall. All 523 signal pins
are on its west edge in M4, 0.144 um apart (``rd_out`` at the bottom,
``wd_in`` above it, address and controls at the top), which is every third M4
track and twice the density of the 256x128's 267 pins at 0.288 um. Its LEF
allows X, Y and R90. R90 would put 523 pins on a 33 um edge, so the macros
stand R0 or MY. The four macros take 133.0 um of the row against 133.8 um for
eight 256x128s, and the first synthesis gives 51.91% utilization in release
2.1's core (6,813.6 um2 of cells with scan flops and 11,172.0 um2 of macros
over 34,646.1 um2). The utilization is reported, not re-derived.

Arrangement and channels
~~~~~~~~~~~~~~~~~~~~~~~~

The core is 170.64 um high, under two macro heights, so the macros stay in one
row flush with the core's north edge. Two arrangements keep release 2.1's
wires per micron of channel:

- Two face-to-face pairs, MY then R0, with two channels of about 35 um. Each
  channel faces 2 x 523 pins and holds four subcarriers.
- Four macros facing west (R0), each with a channel of about 17.5 um west of
  its pin edge and closed by the next macro's back or by the core's west edge.
  Each channel faces 523 pins and holds two subcarriers, as in release 2.1.

The trial (run w1) placed both, routed both globally and then through
detailed routing, and measured each channel with
``scripts/channel_report.tcl``:

=================================  ===================  ====================
Figure                             Pairs (w1a)          Facing west (w1b)
=================================  ===================  ====================
Channels between pin edge and      34.92, 34.92 um      17.57, 17.49, 17.49,
back or pin edge                                        17.49 um
Channel density at placement       17.5%, 18.8%         19.8%, 20.9%,
                                                        23.1%, 19.3%
Logic strip density                36.0%                35.8%
Congested gcells, first routes     34 (2 at pin edges)  30 (2 at pin edges)
Setup at placement, SS             -22.3 ps             +7.0 ps
Setup after global route           +20.2 ps             +22.0 ps
Detailed route, first iteration    2,464 violations     2,396 violations
Detailed route, last iteration     0                    0
=================================  ===================  ====================

The global route left the choice open, since both arrangements had two
congested gcells in the 3 um strips beside the pin edges and none elsewhere in
the channels, and the detailed route of both ended clean. The pairs put four
subcarriers into each channel, so the DFT's outputs run further to the pack
registers of the outer subcarriers (``u_dft8.x1_e7`` to subcarrier 3 at
-15.6 ps at placement) and the channel faces two pin edges. The derivative
therefore stands with every pin edge facing west (``FLOORPLAN_FACING`` is
``west``), with equal shares of the free width (``FLOORPLAN_CHANNEL_SHARES``
is "1 1 1 1"):

=====  ===========  ========  ===========  ========================
Macro  Subcarriers  x (um)    Orientation  Channel west of its pins
=====  ===========  ========  ===========  ========================
0      0 and 1      19.728    R0           2.16 to 19.73 um
1      2 and 3      70.464    R0           52.98 to 70.46 um
2      4 and 5      121.200   R0           103.71 to 121.20 um
3      6 and 7      171.936   R0           154.45 to 171.94 um
=====  ===========  ========  ===========  ========================

Placement keeps a soft blockage in the middle of each channel, beyond the
strip that the east macro's two subcarriers need at the placement density. A
channel closed by a macro's back takes no cells for that macro. The register
file stays at the north-west, where the westmost channel lies under the AXI
pins.

Pins
~~~~

The floorplan takes the die, the core and all 802 signal pins from release
2.1's final layout (``FLOORPLAN_SLOT_DEF``), each with its name, layer,
position and shape, in place of the pin placer. The core is the extent of
that layout's rows, 203.04 x 170.64 um from (2.16, 2.16). The M9 supply pins
are the grid's own straps at release 1.0's pitch, width and offset in the same
die, so they equal 2.1's. Sign-off's ``[frozen]`` table holds the ports, pins,
pin order and outline to 2.1's final layout, and the project's own check
compares the derivative's LEF with 2.1's in size and in every signal and
supply pin.

Power grid
~~~~~~~~~~

The grid is the grade's, with M5 straps every 6.48 um over the rows and the
macros, M8 every 10.80 um and M9 at 23.76 um. The macros' M4 supply rails
cross their whole width, and the grid's macro connection joins M4 to M5 on
the master that the netlist places. Each 256x256 draws about twice the
current of a 256x128 at one place, and the grid step's estimate counts 5.5 mW
for each (two 256x128s at 2.75 mW).

The grid step sets the M5 pitch to half the macro's width, rounded down to
the 2.16 um grid, so that two straps of each net cross every macro. For the
256x256 that is 15.12 um, and the first full pass (run w1b) read 2.27% of
static drop against the limit of 2.5%, worst at the west end of the channel
rows beside a macro's back (105.5, 98.0 um), which the nearest M5 strap fed
from one side about 15 um away. The derivative therefore keeps the grade's
6.48 um (``PDN_M5_PITCH``), which puts five straps of each net across every
macro, and sign-off then read 1.04% (run w2). The estimate of the grid step:

=============  ===========================  ==============
Grid           Straps                       Estimated drop
=============  ===========================  ==============
M1/M2 rails    0.018 um                     0.11 mV
M5             0.120 um every 6.48 um       1.06 mV
M8             0.800 um every 10.80 um      0.93 mV
M9             1.600 um every 23.76 um      4.80 mV
Vias           35 stacks of each net over   1.18 mV
               a macro
Total                                       8.08 mV (1.15%)
=============  ===========================  ==============

Spare cells
~~~~~~~~~~~

The derivative keeps release 2.1's rule. The logic strip under the macro row
(203.04 x 86.64 um) is cut into 10 x 5 tiles of 20.30 x 17.33 um with one
group in each, and each channel holds four groups in one column at the centre
of its rows. The channel finder takes a channel west of every pin edge that
faces west, closed by a facing macro, by a macro's back or by the core's
edge. Rows wider than 20 um get two columns at their quarter points, since one
column at the centre of a 35 um channel would leave the rows beside its pin
edges about 27 um from a group (design review, W3). The face-to-face trial
placed 16 groups in its two channels that way.

The power-recovery respin
-------------------------

Release 5.0 is the 1.2 GHz grade with its power cut where it is spent. It
runs version 0x03, the function of releases 2.2, 3.0 and 4.0, cycle for cycle
and with the same ID, with core_clk at 833 ps and cfg_clk at 1,666 ps, and it
keeps release 2.1's eight ``fakeram_256x128``. It is laid out afresh from the
RTL in release 2.1's die with 2.1's core, ports, pins, pin order and supply
pins, so it drops into the slot of releases 2.1, 2.2 and 4.0 and the chip
changes nothing at the pins. Each SRAM is clocked through a clock gate in its
wrapper. The level and its sign-off configuration are named
``shama_pfb_1200_lp``, with the modes, clocks and port prefixes of every
other level, and the power goal is at most 68 mW on the workload at TT.
Releases 1.0 to 4.0 do not change and rebuild byte for byte.

You run any flow target on the respin as ``make lp-<target>`` (``make
lp-place``, ``make lp-6_final.gds``), and its layout is built in
``build/shama_pfb_1200_lp``. The sources are the grade's version 0x02 tree
with version 0x03's patches and then the gating patch
(``lp_1200/rtl.patch``). The bench is the locked one with version 0x02's and
0x03's patches, unchanged. Figures in this section name their run, and the
runs are recorded in ``runs/lp_1200.rst``.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The project's own power report (``make grade-power-report``) runs the
workload on a netlist of the layout in the simulator, dumps the design's nets
from the release of the first core reset to the end of the run, and reads
the dump with the layout's extracted wires in a timing session at TT. It
splits the power by unit, from the instance names, and by class. Cells
without a unit in their name (synthesis's unnamed gates, repair and hold
buffers) take the unit of most of their loads. The report is a reading for
the design, and the figure that counts is sign-off's. On release 2.1's final
layout (run h1) it gives this:

=====================  ========  =========  =========  ========  ========
Unit                   Internal  Switching  Leakage    Total     Share
                       (mW)      (mW)       (mW)       (mW)
=====================  ========  =========  =========  ========  ========
Branch filters         6.266     5.052      0.020      11.338    15.0%
DFT                    2.443     1.460      0.002      3.905     5.2%
Subcarriers (logic)    2.748     1.769      0.002      4.519     6.0%
Lanes                  1.021     0.588      0.000      1.609     2.1%
Input register         0.532     0.177      0.000      0.709     0.9%
Commutator             0.220     0.045      0.000      0.265     0.3%
Block and core         0.180     0.035      0.000      0.214     0.3%
control, clocking
Register file          0.048     0.027      0.000      0.076     0.1%
Spare cells            0.192     0.000      0.000      0.193     0.3%
Clock tree             1.495     2.210      0.002      3.708     4.9%
SRAMs, Liberty         25.938    0.278      1.031      27.247    35.9%
SRAMs, assumed                                         22.000    29.0%
Other                  0.007     0.020      0.000      0.027     0.0%
Total                  41.089    11.661     1.059      75.809    100%
=====================  ========  =========  =========  ========  ========

By class, the standard cells take 9.2 mW in sequential cells, 13.6 mW in
combinational cells and 3.7 mW in the clock network (147 clock gates and 495
tree buffers), and leak 0.03 mW at TT. The total is 0.19 mW under sign-off's
76.0 mW. The assumed SRAM part and the wires are the same on both sides, and
the window, unknown values and the few nets outside the dump account for
under 0.05 mW of the difference, which is left unexplained at that size.

Two thirds of the block's power is the SRAMs, and 25.9 mW of their Liberty
part is the clock pin's internal energy, 1.345 pJ on each edge, which the
kit's typical-only model charges on every cycle whatever ``ce_in`` is. Each
subcarrier writes 48 words and reads 64 in every 192 cycles, so in steady
flow a macro is enabled on about 112 cycles of 192 and idle on 80. That
clock is the one lever of size. The standard cells' 26.5 mW are spread over
the datapath, mostly the branch filters, whose registers are already clock
gated, and their leakage at TT is too small to matter.

SRAM clock gates
~~~~~~~~~~~~~~~~

A clock gate (``ICGx1_ASAP7_75t_R`` behind the ``clock_gate`` wrapper) stands
in each SRAM wrapper, enabled by the wrapper's chip enable, with ``scan_en``
as its test enable. The chip enable is the block control's registered
``sram_enable`` (``word_end | read_request``), which ``ce_in`` takes on the
same edge, so the gate's latch passes exactly the edges on which the macro is
enabled, and no register is added. In shift mode ``scan_en`` opens the
gates, and the macros, which are on no chain, clock as before. The interface
page gives the new instance names.

At the Liberty's clock energy the idle edges are 80/192 x 2 x 1.345 pJ /
0.833 ns = 1.35 mW a macro, 10.8 mW for eight, in steady flow. The saving
rests on the kit's typical-only abstract, which charges the clock energy on
an edge with ``ce_in`` low. A compiler macro that stops its own clock on a low
chip enable would gain less, so this saving is an estimate and is given apart
from the cells' in the run record. The assumed 2.75 mW of each SRAM stays, so
no saving is taken on it.

The power goal follows from these figures: release 2.1's 76.0 mW less the
10.8 mW of idle edges is 65.2 mW, and 68 mW leaves 2.8 mW for the eight gates
and their leaf buffers and for the difference that a new layout makes.

Clock tree
~~~~~~~~~~

The grade's tree does not balance the SRAM clock pins with the registers. It
brings each pin about 30 ps ahead of the register mean at SS, because the
1,104 SRAM inputs ask 50 ps of hold (55 ps with the derate) from pack
registers a short wire away, and that advance holds them without rows of hold
buffers. A gate in front of the macro changes that step, and these settings of
the level (``SRAM_CLOCK_GATE``, in ``lp_1200/lp.mk``) restore it:

* Each gate drives one LVT leaf buffer (``BUFx6f_ASAP7_75t_L``) at its
  macro's clock pin. The ICGx1 alone would drive the 25 fF pin in about
  184 ps with a 357 ps transition at SS, over the 320 ps limit. The tree
  builder leaves one buffer of the root's size on each gate's one-sink net.
  The tree stage gives that buffer the leaf's cell and the name
  ``sram_clock_leaf_k``, or puts one in where there is none, and moves the
  buffer and the gate beside the clock pin.
* The SRAM clock step moves the gate's clock input, not the buffer's, to the
  tree net that brings the macro's pin closest to 30 ps ahead of the register
  mean at SS, with the gate's and the buffer's delays counted.
* The step stops when a macro's clock does not pass through its own gate and
  one leaf buffer of its own, or when the gate's clock does not come from
  ``core_clk`` through repeaters alone. A buffer moved to an ungated net would
  otherwise bypass the gate silently. The final clock report repeats the
  check, and ``make lp-gate-faults`` shows it failing on copies of the tree
  stage's layout with one leaf buffer fed past its gate and with one macro
  driven by its gate without the buffer.

The insertion and skew limits are unchanged (350 ps on core_clk, 420 ps on
cfg_clk at SS, 80 ps of skew), and hold at FF at the SRAM inputs is read in
both modes in every run. The clock-slew check of the clock report covers
every pin of the clock network, through the gates, so the new gates, leaf
buffers and SRAM clock pins are in it.

Control margin
~~~~~~~~~~~~~~

The enable now reaches eight gate enables as well as eight ``ce_in`` pins
along the north edge, from one register. The gate's check is against its own
clock pin, which comes earlier than the macro's, so the path is tighter than
the ``ce_in`` path (382 ps in h1's SRAM write class), and still about 180 ps
long of the gate's setup. It is a control path: the gates' enable pins join
the control endpoints that the Vt recovery holds at 60 ps and that release
3.0's check reads after every batch (``VT_CONTROL_GATES``), since the
recovery finds those endpoints by instance name (design review, P2). The
stage table of the trial did not call for a clone of the enable register.

Cell power
~~~~~~~~~~

Slack is left on many paths after closure. Release 2.1's final stage table
gives 292.2 ps on the register file, 382.1 ps on the SRAM write class,
443.6 ps on the SRAM read class and 62.8 ps on the commutator. Only the
slack above each path's own floor is there to spend: the commutator's stage
registers and the other control endpoints keep 60 ps, so the commutator has
2.8 ps to give (design review, P3). Downsizing cells on paths with slack cuts
their internal and switching power at TT. Swapping them to RVT cuts their
leakage at SS, which the Vt mix budgets, but hardly moves the TT figure,
since the cells leak 0.03 mW at TT.

The order was set by measurement. The Vt recovery after routing stays as in
every release of the grade, and it takes the leakage of the standard cells at
SS down by about 64%. Downsizing was tried before it, at the tree stage, with
setup repair spending the slack above a 10 ps margin for power and area, the
control cones and the spare cells held (``POWER_RECOVERY``). It resized 1,936
cells, 1,188 down and 748 up, and the routed block then carried 382 more
cells, most of them hold buffers, and read 0.08 mW more at TT and 8.8 uW more
leakage at SS than the same flow without it (runs l1 and l2). The respin
therefore leaves the setting off, and the cells' share of the saving is the
new layout's own.

Version 0x04: the reset crossings
---------------------------------

Each reset is asserted asynchronously, so its synchronizer's output can fall
at any moment, also inside the setup and hold window of a clock edge. A
register or gate that the same reset clears may take either value there,
since the reset clears it on the next edge anyway. Anything else that samples
that output can resolve on its own: two registers can disagree on one edge,
and a clock gate can pass a short pulse. Versions 0x01 to 0x03 have three
such places:

- ``core_ready``, ``core_rst_n`` on cfg_clk, goes low through the preset of
  its second stage and closes the AXI4-Lite readies combinationally. The
  master, the held address, data and read flops and their clock gates, none
  of which the core reset clears, each sample the falling ready.
- ``cfg_reset_n`` is ANDed into the core's take of an apply and of a clear,
  which the settings gate, ``coef_load``, ``unlock``, the sticky status, the
  input gap flag and the REALIGN_COUNT clear each sample on the take edge.
- ``divider_reset_n`` falls into the enable of both divider gates, whose
  latches can close on it and cut a pulse of cfg_clk or ``cfg_clk_out``.

The rule of version 0x04 is that an asynchronously asserted reset output
reaches only the registers and gates that the same reset clears on that
synchronizer's clock, the first stage of another synchronizer, and the
AXI4-Lite ready and valid outputs under ``cfg_rst_n``, which the fabric resets
with the same reset. ``make reset-paths`` holds the synthesized netlist to it
(``eco/version_04/README.rst``). Three changes meet it:

- The synchronizer of ``core_rst_n`` on cfg_clk samples the assertion too,
  through both stages, so the readies change only on cfg_clk edges. The
  first stage samples on the first cfg_clk edge after assertion and the
  second passes it on the next, so a transfer can still be taken on those two
  edges. The core is in reset by then and drops the request, so the write is
  performed and answered and its apply or clear has no effect. The readies
  stay low until the second cfg_clk edge after release, as before.
- A single stage on the falling edge of core_clk (``u_cfg_reset_sample``)
  samples ``cfg_reset_n``, and the core's takes, ``cfg_released`` and
  ``cfg_running`` read that stage alone. One flop then decides each take, and
  everything that the take changes acts on it on the next rising edge. The
  bench asserts a reset 0.4 of a period after a rising edge and expects the
  apply due on the next edge to be dropped, so the decision cannot wait for a
  rising edge: the falling edge is the last sample before the take. The rule
  at the interface follows from it: a reset asserted at least half a period
  before the take edge drops the request. The stage's paths are half-cycle
  paths, from the cfg_clk synchronizer on the rising edge to the falling
  edge, and from the falling edge through the take logic to the rising edge.
  In runs c3, w3 and l6 the take paths keep 14.2, 29.7 and 27.2 ps at SS,
  under the 60 ps that the Vt recovery keeps on the other control paths, so
  a metal-only change of the take logic has that much to spend.
- The divider gates take their enable from the toggle flop alone. The toggle
  clears on the first core_clk edge after ``cfg_rst_n`` falls, so a gate whose
  latch has already opened passes that edge whole, and no later one.

The synchronizer wrapper gains the two settings (``ASYNC_ASSERT``,
``FALLING_EDGE``), and the falling edge comes from an inverter on the stage's
clock inside the wrapper. The block then has nine synchronizer flops, none on
a chain, and scan_mode holds every synchronizer output released. Version
0x04 reads 0x04 in ID bits 15-8, since a fabric sees the readies and the
divided clocks change later than before.

Releases 3.1, 4.1 and 5.1 are the compact, four-macro and power-recovery
derivatives laid out afresh from version 0x04 with their flows and settings
unchanged. Releases 1.0, 1.1, 2.1 and 2.2 are not laid out again. Their
layouts would have to be new anyway, since the mend adds a flop and changes
the take logic, and the derivatives of 5.1 and 4.1 drop into the slot of
2.1 and 2.2, which is release 1.0's, at 833 ps. The grade's budgets are all
in ns, so a part closed at 833 ps also meets the 1.1 GHz product's. Release
5.1's layout is also signed off at 909 ps with the 1.1 GHz limits
(configuration ``shama_pfb_lp``); releases 3.1 and 4.1 are signed off at
833 ps only.
