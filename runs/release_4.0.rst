Release 4.0
===========

Release 4.0 is the four-macro derivative of the 1.2 GHz grade: version 0x03
at 833 ps with four ``fakeram7_256x256``, each holding two subcarriers, laid
out afresh in release 2.1's die, core and pins, run w2 (``w256_1200.rst``).
Releases 1.0, 1.1, 2.1, 2.2 and 3.0 are not changed and rebuild byte for
byte.

The release is commit ``c2dfde6``. One clone beside the project, made at that
commit with an empty build folder and not moved to any other commit, ran::

    make signoff SIGNOFF_OPTIONS=--release

on 15 cores in 106 minutes, exit 0, and then::

    make handoff HANDOFF_THREADS=8

in 120 minutes, exit 0.

Sign-off
--------

Every step of ``make signoff`` passed (``signoff: 0 of 61 failed``), and each
final DEF came out byte for byte that of the run it was signed off from:

=========  ===========================  ==========  ===========================================
Release    Configuration                Final DEF   Verdict
=========  ===========================  ==========  ===========================================
1.0        ``shama_pfb``                423cbfd2    SIGNOFF PASS, 29 passed (run r3's DEF)
1.1        ``shama_pfb_eco``            2fbd51b1    SIGNOFF PASS, 30 passed (ECO run e6's DEF)
2.1        ``shama_pfb_1200``           6d788b1d    SIGNOFF PASS, 30 passed (run h1's DEF)
2.2        ``shama_pfb_1200_eco``       a464a408    SIGNOFF PASS, 30 passed (run v1's DEF)
3.0        ``shama_pfb_1200_compact``   9139e0e1    SIGNOFF PASS, 29 passed (run c2's DEF)
4.0        ``shama_pfb_1200_w256``      73a67a7b    SIGNOFF PASS, 31 passed (run w2's DEF)
=========  ===========================  ==========  ===========================================

The DEF figures are MD5 prefixes. Each run had the release bars, and each
record check found its figures within the tolerance of ``signoff.csv``
(``record 17 of 17 items passed`` for 4.0). Release 4.0's GDS has SHA-256
``97954ad3`` in the clone against ``13a9203e`` in the project's checkout,
from the same DEF. Release 4.0's run, in the sign-off command's words:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 107 s
   PASS  macros       7 of 7 items passed, 125 s
   PASS  equiv        6 of 6 items passed, 130 s
   PASS  mutants      2 of 2 items passed, 714 s
           note: all: set aside by rule, without proof, and redrawn: 23. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
   PASS  faults       3 of 3 items passed, 115 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_frames_per_cycle=1 bench_cycles=2111 synth_cells=43198 die_area_um2=36281 core_area_um2=34647
            cell_area_um2=7833 wire_length_um=3.6341e+05 power_mw=75.975 period_ns=0.833 setup_slack_ns=0.00619
            hold_slack_ns=0.00676 timed_endpoints=35565 exceptions=6 excepted_endpoints=32 max_delays_ns=10.833
   SIGNOFF PASS shama_pfb_1200_w256: 31 passed; not applicable: antenna, rebuilt, levels

The own checks of every release passed in the same run. Those of 4.0: the
latency at the pairs (12 edges at phase 0, 13 for carried samples), the
floorplan check (51.91% in 2.1's core, five planted faults caught), the
clock report at SS, FF and TT, the scan shift through all 16 chains (three
faults), the reset from an unknown state (one fault), the Vt census (72.5%
RVT, 24.8% LVT, 2.7% SLVT), the spare census (8 of 8 items, three faults),
the abstract against release 2.1's (a moved ``core_clk`` pin and a moved VDD
strap caught), the spare names (the renamed flag caught) and the placement
picture.

Hand-off
--------

``make handoff`` built the views of all six releases, each checked against
its own sign-off run from the same clone, and ended with exit 0. Every check
of each release passed, the per-arc comparison included (36 views, 0 tables
off), and the 38 planted faults (six of each release's views, the grade's
moved ``core_clk`` pin and moved VDD strap) each failed as they must:

=========  ================================================  ======================
Release    Per-arc check, each of the six views              Largest gap (SS)
=========  ================================================  ======================
1.0        5,466 tables, 0 off                               -2.68 ps, out_data[81]
1.1        5,466 tables, 0 off                               -2.68 ps, out_data[81]
2.1        5,466 tables, 0 off                               -2.74 ps, out_data[108]
2.2        5,466 tables, 0 off                               -2.74 ps, out_data[108]
3.0        5,466 tables, 0 off                               -2.02 ps, out_data[44]
4.0        5,466 tables, 0 off                               -2.87 ps, out_data[95]
=========  ================================================  ======================

Release 2.2's abstract equals 2.1's byte for byte, 2.1's equals 1.0's in size
and every pin, 3.0's keeps 2.1's pin order and 1.0's M9 straps, and 4.0's
equals 2.1's in size and in every signal and supply pin::

    compare lef: macro shama_pfb, size 208.656 x 173.88 um, 804 pins with 819 shapes
    compare lef: pass, the same size and the same pins, directions, uses, layers and shapes, supply pins included

The Liberty views and abstracts of 3.0 and 4.0 equal those in the project's
checkout byte for byte. For 1.0 to 2.2 the checkout held func views
written before the release 3.0 run issued them again (``release_3.0.rst``),
so they differ from this run's by up to about 0.1 ps in some tables, and
their shift views, abstracts and netlists are equal. The writer has not
changed since release 3.0 except for naming the level's SRAM master in each
view's header, which reads ``fakeram_256x128`` as before for those releases.

Against the README
------------------

The README's column for release 4.0 gives run w2's figures from the
project's checkout. The release run gave the same final DEF, the same
sign-off figures and the same own checks, so every figure in it stands.

Also run at this release
------------------------

- Draws of DRC windows on w2's GDS (``drc_windows_4_0.rst``).
- ``make handoff-4.0`` in the project's checkout before the release run
  (``handoff_views.rst``, section Release 4.0).
- ``.ci/run`` from a fresh clone of ``cc0aaaa`` with an empty HOME: 28
  passed, 0 failed, in 12.0 minutes, while the hand-off ran beside it.

Not run
-------

As for the earlier releases: scan capture and ATPG, any layout of the SRAM,
IR drop with the top level's grid, and flat timing at a top level. Sign-off
was run at 833 ps only.
