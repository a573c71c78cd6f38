Version 0x02 function change
============================

Version 0x02 of Shama-PFB changes REALIGN_COUNT so that the control software
can judge the band splitter's framing from it. The count stops at 0xFFFF
instead of wrapping, and a STATUS write with bit 16 set clears it on the same
core_clk edge as the realignment flag. ID bits 15-8 read 0x02. The interface
page describes both versions (section Versions).

The change is an ECO on the release 1.0 layout, so the release's RTL, model,
testbench, constraints and flow scripts stay as they are. The change is kept
as three patches in this folder, and make applies them to a copy of the
sources in ``build/eco/tree/``.

Patches
-------

===============  ==============================================================
Patch            What it changes
===============  ==============================================================
``rtl.patch``    ``pfb_core_control``: the next state of ``realign_count``, and
                 the enable of its clock gate ``u_realign_gate``, which also
                 opens for ``status_clear[16]``. ``pfb_regs``: the version byte
                 of the ID read value.
``model.patch``  The reference model's REALIGN_COUNT, which counts from the
                 last clear of bit 16 and stops at 0xFFFF.
``bench.patch``  The testbench's ID value and its checks of the count, the
                 REALIGN_COUNT test ``tests/realign_count_tb.sv`` with its file
                 list, and the testbench notes.
===============  ==============================================================

No register is added, removed or renamed. The registers whose next state or
clock gate enable changes are ``realign_count`` (with ``u_realign_gate``) and
``read_data`` of the register file, which loads the ID read value.

The testbench includes its own files by name alone (``shama_pfb_tests.svh``,
not ``tb/shama_pfb_tests.svh``). Verilator and the simulator look for an
include in the working folder first, so a name with a folder would read the
release's copy of the file from the repository root and not the tree's.

A patch is written from two scratch copies of the folders that it changes, one
as released and one edited, with ``git diff`` or ``diff -u``, and never by
editing the originals. Its paths are those of the repository behind ``a/`` and
``b/``, for ``patch -p1`` from the root. The first line is a title, which
patch passes over.

Make targets
------------

=====================  ========================================================
Target                 What it does
=====================  ========================================================
``eco-tree``           Copies rtl/, model/, tb/, tests/, constraints/ and
                       design.json to ``build/eco/tree/`` and applies the three
                       patches with neither fuzz nor offset. Then writes
                       ``build/eco/design.json``, design.json with its paths
                       pointing into the tree (the spec and the flow
                       configuration stay at the root). A patch that no longer
                       applies stops make with ``does not apply cleanly``.
``eco-lint``           The ``lint`` target on the tree's RTL.
``eco-sim``            Every bench run of ``build/eco/design.json`` in the
                       simulator, with its cycles and seconds.
``eco-latency``        The ``latency`` target on the tree, from the file list
                       ``build/eco/latency/latency.f``.
``eco-realign-test``   The REALIGN_COUNT test, then the same test on a copy of
                       ``pfb_core_control.v`` whose count wraps, which must fail.
``eco-patch-fault``    ``eco-tree`` with a copy of ``rtl.patch`` whose first
                       context line is changed, which must be refused. Patch's
                       default fuzz would take that hunk.
``eco-function``       All of the above in this order, each even when one
                       before it fails.
=====================  ========================================================

``ECO_TREE`` (``build/eco/tree``) and ``ECO_DESIGN``
(``build/eco/design.json``) are exported for the layout steps. The sign-off
command reads the tree through ``signoff/shama_pfb_eco.toml`` once
``make eco-tree`` has run.

Where the tests run
-------------------

The sign-off command runs every bench run in Verilator, and all runs together
must stay under 40 s. It repeats them on two netlists from four starts each,
and for every mutant. The bench has at most twelve runs, and its watchdog ends
a run after 40,000 cycles.

REALIGN_COUNT reaches 0xFFFF only after 65,535 realignments, even with a
marker on every frame, so the test of the top value takes about 66,800 cycles.
That is past the watchdog, and more than the 64,643 cycles of all eleven runs
together, which gate simulation repeats eight times over. The top value is
therefore checked by the test ``tests/realign_count_tb.sv`` (``make
eco-realign-test``), which drives the ports alone.

The other checks cost a few hundred cycles in all, so they are in the bench,
in runs that it already has, and the twelfth run stays free:

============================================  ==================  ============
Check                                         Run                 Cycles added
============================================  ==================  ============
Clears without bit 16 keep the count          ``markers``         188
Count and flag after each swept clear, with   ``saturation``      176
a realignment on the edge of the clear
Clear on the edge of a realignment leaves 1,  ``reset_sweep``     576
and the count of each clear case against
each reset in each cycle
============================================  ==================  ============

Run times
---------

Verilator figures are from the binaries that the sign-off command built
(``--only bench``), the median of nine runs with the release's and version
0x02's runs taken in turn. The machine was shared with other jobs, so a figure
can move by a third from one measurement to the next. The sign-off command's
own figure for all eleven runs (``rtl_simulation_s``) was 0.94 s for the
release's bench and 1.41 s for version 0x02's.

===========================  ======  =======  ======  =======
Run                          Release 1.0      Version 0x02
---------------------------  ---------------  ---------------
\                            Cycles  Seconds  Cycles  Seconds
===========================  ======  =======  ======  =======
``workload``                 2,111   0.051    2,111   0.032
``gaps``                     3,416   0.049    3,416   0.082
``markers``                  4,609   0.065    4,797   0.113
``phase``                    2,285   0.033    2,285   0.042
``apply``                    6,935   0.096    6,935   0.113
``saturation``               5,933   0.071    6,109   0.073
``axi``                      4,659   0.057    4,659   0.058
``tone``                     2,709   0.044    2,709   0.044
``resets`` (seed 9)          5,279   0.072    5,279   0.098
``resets`` (seed 10)         5,280   0.129    5,280   0.123
``reset_sweep``              21,427  0.318    22,003  0.337
All eleven                   64,643  0.99     65,583  1.12
``realign_count_tb``                          66,800  0.34
===========================  ======  =======  ======  =======

In the simulator each run takes 0.2 to 0.6 s, most of it to compile, and the
eleven take about 4 s before the change and after it. The REALIGN_COUNT test
takes 0.3 s there.

Layout
------

The layout ECO starts from release 1.0's final database
(``build/shama_pfb/6_final.odb``) and builds release 1.1 in
``build/shama_pfb_eco/`` without a new floorplan, placement, clock tree or full
route. ``eco/layout.mk`` holds these stages, and ``make eco-layout`` runs them,
each redone only when its inputs' content changes. The Makefile of this commit
does not include ``eco/layout.mk``, since release 1.1 is built at its own
commit (README, Releases):

====================  =========================================================
Target                What it does
====================  =========================================================
``eco-synth``         Synthesizes the tree with the release's script and
                      settings into ``build/eco/synth/``.
``eco-cone``          Gives the new netlist's registers the release's names
                      (synthesis names each after the kind of flop that it
                      inferred), lists the registers and clock gates whose next
                      state or enable differs by a register-by-register
                      equivalence check of the two netlists, and writes the
                      edits (``edits.tcl``) and their report (``cone.txt``).
``eco-patch``         ``flow/eco_function.tcl``: takes the fill out, makes the
                      new cells and nets, moves the changed register pins to
                      them, removes the gates that nothing reads any more,
                      places the new cells in free sites with every other cell
                      locked, and routes the changed nets.
``eco-repair``        ``flow/eco_repair.tcl`` on the patch's extraction:
                      repairs slew, setup under 6 ps and hold under 6 ps with
                      only the ECO's cells free, without moving any other cell.
``eco-finish``        The release's finish stage (fill, final database, DEF
                      and netlist), then extraction and routed timing of both
                      modes at SS and FF.
``eco-gds``           The GDS, and copies of the scan chain reports.
``eco-bounds``        Holds the goals of ``signoff/shama_pfb_eco.toml`` to the
                      bounds that ``scripts/eco_bounds.py`` derives from the
                      cone, and checks that a configuration with one bound too
                      low is refused.
====================  =========================================================

A changed register's cone is walked back in the new netlist until it meets a
net that the release's layout already has: a register or port, a gate output
with the same gates below it in the release's netlist, or one with the same
function over 1,024 random patterns. Everything in between is copied as new
cells named ``eco_1_1_cell_N``. The cone of REALIGN_COUNT and its clock gate
reuses no release gate that the counter itself feeds, because the repair may
not resize release cells and that path runs on core_clk.

The ECO's sign-off configuration, ``signoff/shama_pfb_eco.toml``, includes the
same limits and settings as release 1.0. Its ``[frozen]`` table starts from
release 1.0's final DEF and keeps the ports, pins, pin order, outline, clock
tree and placement, except for the release's gates of the old cones, which are
listed by name. Its goals bound the cells moved (0), added, removed and the
nets routed again. ``make eco-signoff-command`` runs it. The record of the ECO,
with the cone, the changes and the timing before and after, is
``runs/eco_1_1.rst``.
