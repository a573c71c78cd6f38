Release 3.0
===========

Release 3.0 is the compact derivative of the 1.2 GHz grade: version 0x03 at
833 ps laid out afresh in a die of 186.948 x 155.790 um at 65% starting
utilization, run c2 (``compact_1200.rst``). Releases 1.0, 1.1, 2.1 and 2.2
are not changed and rebuild byte for byte.

The release is commit ``fc6a020``. One clone beside the project, made at
commit ``4cd0855`` with an empty build folder, ran::

    make signoff SIGNOFF_OPTIONS=--release

on 15 cores in 97 minutes, exit 0. The clone was then brought to
``fc6a020``, whose only changes against ``4cd0855`` are the hand-off's view
writer (``flow/handoff.tcl``, ``flow/late_tables.py``, one input of the
hand-off's stamp in the Makefile) and a run record, none of them read by a
sign-off step, and ran::

    make handoff HANDOFF_THREADS=8

in 123 minutes, exit 0.

Sign-off
--------

Every step of ``make signoff`` passed (``signoff: 0 of 50 failed``), and each
final DEF came out byte for byte that of the run it was signed off from:

=========  ===========================  ==========  ===========================================
Release    Configuration                Final DEF   Verdict
=========  ===========================  ==========  ===========================================
1.0        ``shama_pfb``                423cbfd2    SIGNOFF PASS, 29 passed (run r3's DEF)
1.1        ``shama_pfb_eco``            2fbd51b1    SIGNOFF PASS, 30 passed (ECO run e6's DEF)
2.1        ``shama_pfb_1200``           6d788b1d    SIGNOFF PASS, 30 passed (run h1's DEF)
2.2        ``shama_pfb_1200_eco``       a464a408    SIGNOFF PASS, 30 passed (run v1's DEF)
3.0        ``shama_pfb_1200_compact``   9139e0e1    SIGNOFF PASS, 29 passed (run c2's DEF)
=========  ===========================  ==========  ===========================================

The DEF figures are MD5 prefixes. Each run had the release bars, and each
record check found its 17 figures within the tolerance of ``signoff.csv``.
Release 3.0's GDS has SHA-256 ``f7492a9e`` in the clone against ``a9ae2b17``
in the project's checkout, from the same DEF. Release 3.0's run, in the
sign-off command's words:

.. code-block:: text

   goals       die_area_um2 29125 (at least 28900, at most 29900); power_mw 76.158 (at most 80);
               bench_frames_per_cycle 1 (at least 1)
   equiv       8000 of 8000 registers' next states proved equal to the synthesised netlist
   mutants     100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 1 set aside)
   setup/func/SS  0.006127 ns, branch[4].u_branch/e1_sample[10]$_SDFF_PP0_/QN
                  to branch[4].u_branch/sum_q[9]$_SDFF_PP0_/D
   hold/func/FF   0.010929 ns, subcarrier[7].u_subcarrier.pack[3].slot_value[1]$_DFF_P_/QN
                  to subcarrier[7].u_subcarrier.u_sram.u_macro/wd_in[97]
   SIGNOFF PASS shama_pfb_1200_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks of every release passed in the same run. Those of 3.0: the
latency of its RTL, the floorplan check (65.00%, 1.2000:1, five planted
faults caught), the clock report at SS, FF and TT, the scan shift through all
16 chains, the reset from an unknown state, the Vt census, the spare census
(8 of 8 items, two planted faults caught), the pin order against release
2.1's abstract, the M9 straps against release 1.0's and the spare names (each
with its planted fault caught), the placement picture and the timing at
909 ps (+82.1 ps of setup at SS, +10.9 ps of hold at FF).

Hand-off
--------

``make handoff`` built the views of all five releases, each checked against
its own sign-off run from the same clone, and ended with exit 0. Every check
of each release passed, the per-arc comparison included, and the 32 planted
faults (six of each release's views, the grade's moved ``core_clk`` pin and
moved VDD strap) each failed as it must:

=========  ================================================  ======================
Release    Per-arc check, each of the six views              Largest gap (SS)
=========  ================================================  ======================
1.0        5,466 tables, 0 off                               -2.68 ps, out_data[81]
1.1        5,466 tables, 0 off                               -2.68 ps, out_data[81]
2.1        5,466 tables, 0 off                               -2.74 ps, out_data[108]
2.2        5,466 tables, 0 off                               -2.74 ps, out_data[108]
3.0        5,466 tables, 0 off                               -2.02 ps, out_data[44]
=========  ================================================  ======================

Release 2.2's abstract equals release 2.1's byte for byte, and 2.1's equals
1.0's in size and every pin. Release 3.0's abstract was held to 2.1's by the
order of its pins and to 1.0's by its M9 straps::

    pin order: pass, 802 signal pins in the reference's order on every edge
    supply straps: pass, 7 of VDD, 8 of VSS on the reference's grid in direction, width, pitch and offset within 1 nm

The view writer of ``fc6a020`` writes each func view's late tables with
``scan_mode`` switching (``handoff_views.rst``, section Release 3.0: func
mode), so the func views of 1.0, 1.1, 2.1 and 2.2 were issued again from
their unchanged databases. Against the views that the project's checkout
held from the earlier writer, each func view changed on 5 to 9 pins: the AXI
readies and valids and, in some views of 1.0, 1.1 and 2.2, up to five
``s_axi_wdata`` or ``s_axi_wstrb`` bits. Every shift view came out as before, apart from the
writer's banner line. Release 3.0's six views equal those of ``make
handoff-3.0`` in the project's checkout in the same way.

Against the README
------------------

The README's column for release 3.0 gives run c2's figures from the
project's checkout. The release run gave the same final DEF, the same
sign-off figures and the same own checks, so every figure in it stands.

Also run at this release
------------------------

- Seven draws of DRC windows on c2's GDS: 175 of 304 windows judged, 0
  judged markers (``drc_windows_3_0.rst``).
- ``.ci/run`` from a fresh clone of ``79645fa`` with an empty HOME: 24
  passed, 0 failed, in 9.1 minutes.
- The rehearsal's sign-off, again after the ECO stage gained ``use_spare``
  (``spare_rehearsal.rst``): 11 of 11 checks passed on the same DEF.

Not run
-------

Release 3.0 was judged by DRC on 175 of 304 windows, and 129 were never
drawn. The clone ran the hand-off at ``fc6a020`` after its sign-off at
``4cd0855``, not both from one commit. The SRAMs have typical-only timing
and no layout, so their paths, the power and the drop are estimates. Scan
capture, ATPG, the top level's grid, flat timing at a top level and sign-off
at 909 ps were not run.
