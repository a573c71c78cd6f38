Release 2.1
===========

Release 2.1 is the 1.2 GHz grade as a production base: run h1, the grade laid
out again with release 1.0's supply pins, 66 groups of spare cells and a
60 ps Vt margin on the control logic (``grade_1200_h1.rst``), with timing
views that agree with sign-off (``handoff_views.rst``). It replaces release
2.0, whose function, period, die, ports, pins and configuration it keeps.
Releases 1.0 and 1.1 are not laid out again.

The release is commit ``7946aa9``. One clone of it beside the project, with
an empty build folder, ran::

    make signoff SIGNOFF_OPTIONS=--release
    make handoff HANDOFF_THREADS=8

on 15 cores, the first in 48 minutes and the second in 75 minutes. Both
exited 0.

Sign-off
--------

Every step of ``make signoff`` passed (``signoff: 0 of 26 failed``), and each
final DEF came out byte for byte that of the run it was signed off from:

=========  =====================  ==========  ==========================================
Release    Configuration          Final DEF   Verdict
=========  =====================  ==========  ==========================================
1.0        ``shama_pfb``          423cbfd2    SIGNOFF PASS, 29 passed (run r3's DEF)
1.1        ``shama_pfb_eco``      2fbd51b1    SIGNOFF PASS, 30 passed (ECO run e6's DEF)
2.1        ``shama_pfb_1200``     6d788b1d    SIGNOFF PASS, 30 passed (run h1's DEF)
=========  =====================  ==========  ==========================================

The DEF figures are MD5 prefixes. Each run had the release bars, and each
record check found its figures within 2% of ``signoff.csv`` (17 of 17 items).
The flow's scripts changed for the grade's spares, margin and grid estimate
and for the views' session, and releases 1.0 and 1.1 ran every stage again
from the clean clone with the same result, because their settings leave the
new code unused.

The grade's worst paths and figures, in the sign-off command's words:

.. code-block:: text

   setup/func/SS     0.006207 ns (at least 0), branch[7].u_branch/double_select[3].two[2]$_SDFF_PP0_/QN
                     to branch[7].u_branch/sum_q[11]$_SDFF_PP0_/D
   hold/func/FF      0.011964 ns (at least 0), subcarrier[4].u_subcarrier.pack[1].slot_value[17]$_DFF_P_/QN
                     to u_dft8.x5_e7[18]$_DFF_P_/SI
   hold/shift/FF     0.011964 ns (at least 0), the same path
   output_hold/func/FF  0.014065 ns (at least 0), u_regs.read_data[28]$_DFF_P_/QN to s_axi_rdata[28]
   total             76 mW on the run test=workload,period_ns=0.833, mode func, corner TT
   drop/VDD          1.3131 % (at most 2.5), 9.19 mV at subcarrier[7].u_subcarrier.u_sram.u_macro
   drop/VSS          1.3147 % (at most 2.5), 9.2 mV at clkbuf_leaf_84_core_clk
   cells             43019 cells (at most 1.56e+05), buffers and ties aside; 104000 planned
   frozen            ports, pins, pin_order, outline: 0 changes each

The own checks of every release passed in the same run: latency, floorplan
and scan, clock report at SS, FF and TT, scan shift, reset from an unknown
state and Vt census of each release, the ECO's checks of 1.1, and the spare
census of the grade's final layout (8 of 8 items, 19.6 um at most).

Hand-off
--------

``make handoff`` built the views of all three releases, each checked against
its own sign-off run from the same clone, and ended with exit 0. Every check
of each release passed, the per-arc comparison included, and the 20 planted
faults (six of each release's views, and the grade's moved ``core_clk`` pin
and moved VDD strap) each failed as it must:

=========  ================================================  ======================
Release    Per-arc check, each of the six views              Largest gap (SS)
=========  ================================================  ======================
1.0        5,466 tables, 0 off                               -2.68 ps, out_data[81]
1.1        5,466 tables, 0 off                               -2.68 ps, out_data[81]
2.1        5,466 tables, 0 off                               -2.74 ps, out_data[108]
=========  ================================================  ======================

The grade's abstract equals release 1.0's byte for byte, and its comparison
printed::

    compare lef: supply pins VDD (POWER, INOUT, 8 on M9), VSS (GROUND, INOUT, 9 on M9)
    compare lef: pass, the same size and the same pins, directions, uses, layers and shapes, supply pins included
    handoff 2.1: fault strap fails with "1 supply pins differ: VDD (shapes)", as it must

Releases 1.0's and 1.1's views are a re-issue from their unchanged
databases: their layouts are byte for byte those of releases 1.0 and 1.1, and
only the session that writes the Liberty views changed
(``handoff_views.rst``). Their Liberty views differ from the ones first
issued on AXI4-Lite ports, ``core_clk`` and, at shift FF, ``cfg_clk_out``
only, and equal byte for byte the ones issued again in the project's
checkout. The views were written at eight threads here and at four there.
Release 2.0's views were not issued again and keep the miss that
``doc/integration.rst`` describes.

Against the README
------------------

The README's target table for release 2.1 gives run h1's figures from this
checkout. The release run gave the same final DEF, the same sign-off figures
and the same own checks, so every figure in the table stands.

Also run at this release
------------------------

- The rehearsal of a metal-only change on h1's routed database
  (``spare_rehearsal.rst``), which is not released.
- Six more draws of DRC windows on h1's GDS: 206 of 378 windows judged over
  seven draws, 0 judged markers (``drc_windows_2_1.rst``).
- ``.ci/run`` from fresh clones of commits ``2614ca9`` and ``c5704b4`` with an empty HOME, each:
  18 passed, 0 failed, in 6.7 and 6.8 minutes.

Not run
-------

Release 2.1 was judged by DRC on 206 of 378 windows, and 172 were never
drawn. The SRAMs have typical-only timing and no layout, so their paths, the
power and the drop are estimates. Scan capture, ATPG, the top level's grid
and flat timing at a top level were not run.
