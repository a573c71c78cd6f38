Release 2.2
===========

Release 2.2 is version 0x03 of the 1.2 GHz grade, made on release 2.1's
routed database by metal and vias alone: run v1 (``metal_eco_2_2.rst``).
Releases 1.0, 1.1 and 2.1 are not changed and rebuild byte for byte, and the
1.1 GHz grade stays at version 0x02.

The release is commit ``14346f1``. One clone of it beside the project, with
an empty build folder, ran::

    make signoff SIGNOFF_OPTIONS=--release
    make handoff HANDOFF_THREADS=8

on 15 cores, the first in 70 minutes and the second in 91
minutes. Both exited 0.

Sign-off
--------

Every step of ``make signoff`` passed (``signoff: 0 of 37 failed``), and each
final DEF came out byte for byte that of the run it was signed off from:

=========  =========================  ==========  ==========================================
Release    Configuration              Final DEF   Verdict
=========  =========================  ==========  ==========================================
1.0        ``shama_pfb``              423cbfd2    SIGNOFF PASS, 29 passed (run r3's DEF)
1.1        ``shama_pfb_eco``          2fbd51b1    SIGNOFF PASS, 30 passed (ECO run e6's DEF)
2.1        ``shama_pfb_1200``         6d788b1d    SIGNOFF PASS, 30 passed (run h1's DEF)
2.2        ``shama_pfb_1200_eco``     a464a408    SIGNOFF PASS, 30 passed (run v1's DEF)
=========  =========================  ==========  ==========================================

The DEF figures are MD5 prefixes. Each run had the release bars, and each
record check found its 17 figures within the tolerance of ``signoff.csv``.
Release 2.2's run, in the sign-off command's words:

.. code-block:: text

   frozen      base_layers, clock_tree, ports, pins, pin_order, outline: 0 changes each
   goals       cells_added, cells_removed, cells_moved, cells_resized 0 (at most 0);
               nets_rerouted 29 (at most 35); power_mw 75.998 (at most 80)
   equiv       8000 of 8000 registers' next states proved equal to the synthesised netlist
   mutants     100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 1 set aside)
   setup/func/SS  0.006207 ns, branch[7].u_branch/double_select[3].two[2]$_SDFF_PP0_/QN
                  to branch[7].u_branch/sum_q[11]$_SDFF_PP0_/D
   hold/func/FF   0.011964 ns, subcarrier[4].u_subcarrier.pack[1].slot_value[17]$_DFF_P_/QN
                  to u_dft8.x5_e7[18]$_DFF_P_/SI

The own checks of every release passed in the same run. Those of 2.2: the
latency of the 0x03 RTL (12 at phase 0, 13 at most), the clock report at SS,
FF and TT, the scan shift through all 16 chains, the reset from an unknown
state, the Vt census, the spare census (8 of 8 items, 13 spares in use, two
planted faults caught), the base masks (19 layers below M1 equal to 2.1's,
two planted faults caught) and the change's bounds (one planted fault
caught). The touched-path table came out as in v1's record, its worst
endpoint +64.5 ps at SS. The picture of the spares in use came out byte for
byte the committed one.

Hand-off
--------

``make handoff`` built the views of all four releases, each checked against
its own sign-off run from the same clone, and ended with exit 0. Every check
of each release passed, the per-arc comparison included, and the 26 planted
faults (six of each release's views, and the grade's moved ``core_clk`` pin
and moved VDD strap) each failed as it must:

=========  ================================================  ======================
Release    Per-arc check, each of the six views              Largest gap (SS)
=========  ================================================  ======================
1.0        5,466 tables, 0 off                               -2.68 ps, out_data[81]
1.1        5,466 tables, 0 off                               -2.68 ps, out_data[81]
2.1        5,466 tables, 0 off                               -2.74 ps, out_data[108]
2.2        5,466 tables, 0 off                               -2.74 ps, out_data[108]
=========  ================================================  ======================

Release 2.2's abstract equals release 2.1's byte for byte, and so release
1.0's, which the hand-off printed::

    handoff 2.2: the abstract equals release 2.1's byte for byte
    compare lef: supply pins VDD (POWER, INOUT, 8 on M9), VSS (GROUND, INOUT, 9 on M9)
    compare lef: pass, the same size and the same pins, directions, uses, layers and shapes, supply pins included

Release 2.2's new views are its netlist, SPEF, Liberty, standalone SDC,
clock report, Vt census and chain report, the last with the flag's flop in
chain 5. Views of 1.0, 1.1 and 2.1 were built again from their unchanged
databases.

Against the README
------------------

The README's target table for release 2.2 gives run v1's figures from the
project's checkout. The release run gave the same final DEF, the same
sign-off figures and the same own checks, so every figure in the table
stands.

Also run at this release
------------------------

- Nine draws of DRC windows on v1's GDS: 221 of 378 windows judged, 22 of
  the 32 that hold the change's wires, 0 judged markers
  (``drc_windows_2_2.rst``).
- ``.ci/run`` from fresh clones of commits ``14346f1`` and ``a3c0e44`` with an
  empty HOME, each: 20 passed, 0 failed, in 6.2 and 5.9 minutes.
- ``make grade-rehearsal`` in the project's checkout, since the ECO stage
  gained a procedure, with the same two spares and 4 nets rerouted. Its
  sign-off was not run again.

Not run
-------

Release 2.2 was judged by DRC on 221 of 378 windows, and 157, ten of them
with the change's wires, were never drawn. The SRAMs have typical-only
timing and no layout, so their paths, the power and the drop are estimates.
Scan capture, ATPG, the top level's grid and flat timing at a top level were
not run.
