ECO 1.1: version 0x02 on the release 1.0 layout
===============================================

Version 0x02 changes REALIGN_COUNT (it stops at 0xFFFF, and a STATUS write
with bit 16 set clears it with the realignment flag) and the version byte of
the ID register. It was made as a functional ECO on the final database of
release 1.0 (run r3's layout, final DEF MD5 ``423cbfd2``), with no new
floorplan, placement, clock tree or full route. The stages and targets are
described in ``eco/README.rst``. This record gives the cone, what the layout
changed, the timing before and after, and the attempts that failed on the
way. Figures are from the ECO run of the commit that adds this record, and
from its sign-off run, ``make eco-signoff-command SIGNOFF_OPTIONS=--record``,
which ended in SIGNOFF PASS. The release 1.1 run is recorded in
``runs/release_1.1.rst``.

The cone
--------

The patched sources, synthesized with the release's script and settings, gave
42,661 cells against the release's 42,614, but the netlists differ far beyond
the change: synthesis mapped 6,196 of the release's register inputs to other
gates, and named many registers after another kind of flop. Gate names can't
be matched, so the changed registers were found by a register-by-register
equivalence check of the two netlists, after giving the new netlist's
registers the release's names. It named 19, exactly the ones that the change
touches:

========================================  ===============================
Register or clock gate                    Input that changed
========================================  ===============================
``u_core_control.realign_count[15:0]``    D (16 registers)
``u_core_control.u_realign_gate.u_cell``  ENA
``u_regs.read_data[8]``, ``[9]``          D (the ID's version byte)
========================================  ===============================

Each cone was walked back in the new netlist until it met a net that the
release's layout carries: a register or port, the output of a release gate
with the same gates below it (29 nets), or one with the same function over
8,192 random patterns (24 nets). The layout check of the second kind matters:
1,039 gates of the synthesized release netlist carry another function in the
layout, because repair removed them or put an inverter ahead of them and
turned their loads round, so a net is lent only where the layout's net on the
same pin simulates to the same word. The same edits were then made to the
release's synthesized netlist and proved equal to the new one, register by
register, in the first round.

================================  ======
Cone figure                       Count
================================  ======
New cells (and their nets)        84
Release nets reused               50
Release gates that feed only      50
the changed registers
Inputs of those gates             51
Proof rounds                      1
================================  ======

Bounds
------

The bounds were derived from the cone before the layout run, by
``scripts/eco_bounds.py``, and stand as goals in
``signoff/shama_pfb_eco.toml``. A net is counted when it appears (one for each
new cell), goes (one for each old gate) or gains or loses a pin (the reused
nets and the old gates' inputs). 25% is allowed on top for what the layout
adds over the synthesized cone: repair buffers on the new cells, the release's
own buffers on the old cone and neighbours that the router moves.

=================  ===========================  =====  ==========
Figure             Derivation                   Bound  ECO run
=================  ===========================  =====  ==========
cells_moved        none may move                0      0
cells_added        1.25 x 84                    105    84
cells_removed      1.25 x 50                    63     50
nets_rerouted      1.25 x (84 + 50 + 50 + 51)   294    221
=================  ===========================  =====  ==========

``make eco-bounds`` holds the configuration's goals to these bounds, and a
copy of the configuration with cells_added one lower is refused.

The layout
----------

The patch stage took the fill out, made the 84 cells and their nets, moved the
19 register pins to them and removed the 50 release gates that nothing read
any more. With every other cell locked, the legalizer put the new cells in
free sites. Eight of them moved over 12 rows, the farthest 6.7 um, because
the sites next to the counter's registers were taken. 164 nets were then
routed again: the new ones and those that gained or lost a pin. The detailed
router left no marker. The release's finish stage put the fill back, so the
fill away from the change came back as it was. The sign-off command counts the
fill with neither the added nor the removed cells.

.. image:: ../doc/images/shama_pfb_eco_cells.png
   :alt: The ECO's cells in red and the removed release gates in blue, on the release layout

The picture (``doc/images/shama_pfb_eco_cells.png``, drawn by the ECO run)
shows the new cells in red and the removed release gates in blue. Most sit
beside the counter's registers in the channel between the first two SRAMs.
The ones in the south pull towards registers placed there.

Timing before and after
-----------------------

The patch missed setup at SS on 12 counter endpoints. The repair, which may
change only the ECO's cells and never moves another cell, closed them with
four threshold swaps and no buffer:

==========================  ===========  ============  ===========  ===========
Timing (ps)                 Release 1.0  After patch   After        Sign-off
                                                       repair       of ECO 1.1
==========================  ===========  ============  ===========  ===========
Setup, func, SS             +6.0         -84.8         +5.5         +6.2
Hold, func, FF              +9.1         +9.1          +9.1         +9.1
Setup, shift, SS            +842.1       +842.5        +842.5
Hold, shift, FF             +9.1         +9.1          +9.1
==========================  ===========  ============  ===========  ===========

The first three columns are the flow's routed timing on OpenRCX extraction,
one mode and corner a session; the last is the sign-off command's. The
ECO's worst setup path after repair is no longer the worst of the block: that
is a branch filter's carry-save path at +5.5 ps, which the ECO did not touch.
The ECO's cells are 78 RVT and 6 LVT.

Attempts that failed
--------------------

==  =========================================  =====  ==========  ==========
#   Edits                                      Cells  Setup,      Setup,
                                                      patch       repaired
==  =========================================  =====  ==========  ==========
1   Cones copied back to registers and to      183    -240.2      +2.4
    release nets with the same gates
2   Reuse of nets with the same function       59     -272.8      -272.8
    over 1,024 random patterns
3   As 2, the counter's cone copied whole      71     -282.6      -258.6
4   As 3, the counter split into two bytes     77     -63.0       +5.5
    in the RTL patch
5   As 4, 8,192 patterns, and a proof of the   83     -89.4       +5.4
    edits on the synthesized netlists
6   As 5, release nets lent only where the     84     -84.8       +5.5
    layout's net simulates the same
==  =========================================  =====  ==========  ==========

- Attempt 1 copied both read multiplexer bits whole. Its wires crossed a
  branch filter, and the coupling raised one net there from 2.27 to 2.89 fF,
  which took that untouched path from +9.5 to +2.4 ps.
- In attempts 2 and 3 the repair left the counter as it was. Its carry chain
  ran through release gates that it may not resize, and it set the failing
  ends apart as lying far behind all others. The RTL patch of attempt 4
  steps the upper byte on the lower byte's full flag, so that the carry and
  the top-value test are a byte long. That took the patch's miss from about
  -270 to -63 ps.
- The first sign-off run, on attempt 4, failed equivalence on 26 registers,
  because its synthesized netlist still had synthesis's own register names,
  and ``files.synth`` is now the renamed netlist. On the renamed netlist,
  equivalence and gate simulation failed on ``read_data[8]`` and ``[9]``
  (attempts 2 to 4). Two nets of the new multiplexer
  had matched release nets over 1,024 patterns, but they differ at addresses
  that those patterns missed. Attempt 5 proves the edits on the synthesized
  netlists before the layout, and a register that the proof refuses loses its
  matches by simulation in the next round. With 8,192 patterns, some with
  each bit mostly 0 or mostly 1, the first round was proved.
- Attempt 5 still failed equivalence on ``read_data[8]``. The release gate
  ``_20986_``, an inverter of ``u_core_control.phase[0]`` in the synthesized
  netlist, carries ``phase[0]`` itself in the layout, because repair put the
  inverter ``rebuffer2096`` ahead of it and turned its loads round. Attempt 6
  lends a release net only where the layout's net on the same pin simulates
  to the same word as the synthesized one.
- The REALIGN_COUNT test ended with its own pass line, which the sign-off
  command refused as an extra bench (coverage and mutants). It now ends with
  ``BENCH PASS``.

Sign-off
--------

The ECO's configuration ends in SIGNOFF PASS::

    PASS  slack        42 of 42 items passed, 112 s
    PASS  frozen       7 of 7 items passed, 125 s
            note: placement: frozen.except allows 50 changes
    PASS  equiv        6 of 6 items passed, 156 s
    PASS  rtl          6 of 6 items passed, 214 s
    PASS  gatesim      22 of 22 items passed, 577 s
    PASS  drc          3 of 3 items passed, 683 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS shama_pfb_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its frozen figures are cells_added 84, cells_removed 50, cells_resized 0,
cells_moved 0 and nets_rerouted 221. The 50 removed cells are the release
gates of the old cones, each listed under ``except`` with the reason. The
sign-off command counts a net as rerouted when it is new, gone or has other
wires: 84 new, 50 gone and 87 changed, of which 7 are neighbours that the
router moved without a change of their pins.

The own checks of release 1.1 all passed on its layout and patched RTL:
latency (12 and 13 cycles, as in 1.0), the clock report (core_clk 281.2 ps
at SS with 39.6 ps of skew, cfg_clk 272.2 ps with 19.8 ps), the shift of all
16 chains, reset from an unknown state and the Vt census (50,694 cells, R
78.3%, L 20.9%, SL 0.8%). So did the ECO's own checks: the bounds, the
comparison of the release netlist with itself (refused), a patch with one
changed context line (refused) and the REALIGN_COUNT test with its planted
wrap fault (caught).

Not checked
-----------

- The layout's own netlist is proved against the new netlist only by the
  sign-off command's equivalence check. Before it, the flow proves the edits
  on the synthesized netlists and checks the nets that it lends from the
  layout by simulation.
- The SRAM is still typical-only with no layout, as in release 1.0.
