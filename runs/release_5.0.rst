Release 5.0
===========

Release 5.0 is the power-recovery respin of the 1.2 GHz grade: version 0x03
at 833 ps with release 2.1's eight ``fakeram_256x128``, each clocked through a
clock gate in its wrapper, laid out afresh in release 2.1's die, core and
pins, run l5 (``lp_1200.rst``). Releases 1.0, 1.1, 2.1, 2.2, 3.0 and 4.0 are
not changed and rebuild byte for byte.

The release is commit ``7b66e01``. One clone beside the project, made at that
commit with an empty build folder and not moved to any other commit, ran::

    make signoff SIGNOFF_OPTIONS=--release

on 15 cores in 110 minutes, exit 0. Its ``make handoff`` was started in the
same clone and did not end before the machine was replaced, which took the
clone and its build folder with it (see Hand-off below).

Two earlier clones did not become the release run. The first, at
``4610784``, showed that the four-macro derivative's checks handed their own
SRAM master on to release 2.1's rebuild, so that ``w256-lef``,
``w256-spare-names`` and ``w256-place-picture`` failed; commit ``89ffb83``
mends that. The second, at ``89ffb83``, stopped at release 1.1 when the
machine's disk filled; scratch builds of earlier studies were deleted.

Sign-off
--------

Every step of ``make signoff`` passed (``signoff: 0 of 74 failed``), and each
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
5.0        ``shama_pfb_1200_lp``        4add7f2e    SIGNOFF PASS, 31 passed (run l5's DEF)
=========  ===========================  ==========  ===========================================

The DEF figures are MD5 prefixes. Each run had the release bars, and each
record check found its figures within the tolerance of ``signoff.csv``.
Release 5.0's GDS has SHA-256 ``b99fc3f9`` in the clone against ``01c1b095``
in the project's checkout, from the same DEF. Release 5.0's run, in the
sign-off command's words:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 78 s
   PASS  power        3 of 3 items passed, 541 s
   PASS  faults       2 of 2 items passed, 94 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_frames_per_cycle=1 bench_cycles=2111 synth_cells=43045 die_area_um2=36281 core_area_um2=34647
            cell_area_um2=7830.6 wire_length_um=3.761e+05 power_mw=60.977 period_ns=0.833 setup_slack_ns=0.006054
            hold_slack_ns=0.006395 timed_endpoints=35661 exceptions=6 excepted_endpoints=32 max_delays_ns=10.833
   SIGNOFF PASS shama_pfb_1200_lp: 31 passed; not applicable: antenna, rebuilt, levels

The own checks of every release passed in the same run. Those of 5.0: the
latency, the floorplan check (52.07% in 2.1's core, five planted faults
caught), the clock report at SS, FF and TT with the check that every SRAM is
clocked through its own gate, the scan shift through all 16 chains (three
faults), the reset from an unknown state (one fault), the Vt census (73.9%
RVT, 24.5% LVT, 1.5% SLVT), the spare census (three faults), the abstract
against release 2.1's (two faults), the spare names (one fault), the gate
check on the tree stage's layout (two faults), the hold at the SRAM inputs
and the placement picture.

Against the README
------------------

The release run's figures for 5.0 are those of the README's column, which
names run l5: 60.98 mW, setup +6.1 ps, hold +6.4 ps, 43,045 synthesized
cells, and the die of release 2.1. The other six releases' figures are
unchanged, since their DEFs are.

Continuous integration
----------------------

``.ci/run`` from a fresh clone at ``4610784`` with an empty HOME: 32 passed,
0 failed, 13.4 minutes. Between that commit and the release commit only the
rule that builds release 2.1's layout for the later releases changed, and it
now names the grade's SRAM master, which CI's steps already used. In the same clone every
other make target of the new level and the power reports were then run as a
new user would (``lp-6_final.gds``, ``lp-stage-slack``, ``lp-power-report``,
``lp-power-place``, ``grade-power-report``, ``grade-power-place``,
``grade-power-fault``, ``lp-gate-faults``, ``lp-sram-hold``, ``lp-lef``,
``lp-fault`` and 13 more), all passing, with l5's DEF byte for byte.

Hand-off
--------

A new clone at ``7b66e01``, never moved, with an empty build folder, then
ran ``make handoff HANDOFF_THREADS=8``. Release 1.0's step failed after
building its views, because the hand-off check compares each view with its
own release's sign-off run, and this clone had none::

    FAIL  sdc_func: the sign-off run has no figure setup_slack_func_SS_ns
    handoff check: FAIL, failing: arcs_func_SS arcs_func_TT arcs_func_FF arcs_shift_SS arcs_shift_TT arcs_shift_FF sdc_func sdc_shift

The same clone then ran ``make signoff-1.0``, ``signoff-2.1`` and
``signoff-5.0`` with ``SIGNOFF_OPTIONS=--release``, and ``make handoff-1.0``,
``handoff-2.1`` and ``handoff-5.0`` (``HANDOFF_THREADS=8``), which 5.0's views
need for the abstracts that they are compared with. Each sign-off run failed
only its lock check, since the locked testbench and its version 0x02 and 0x03
patches have changed since this commit (``version_04.rst``); every other
check passed (28, 29 and 30), and the three final DEFs are r3's, h1's and
l5's byte for byte (423cbfd2, 6d788b1d, 4add7f2e). The three hand-off steps
passed. Release 5.0's views, against that sign-off run:

=========  ======================================================================
View       Per-arc check
=========  ======================================================================
func SS    5,466 tables, 0 off, worst +2.17 ps at ``s_axi_rvalid`` clock to rise,
           early (tolerance 2.21 ps)
func TT    5,466 tables, 0 off, worst +1.33 ps at ``s_axi_rvalid`` (tolerance 1.97)
func FF    5,466 tables, 0 off, worst -0.99 ps at ``out_data[127]`` (tolerance 2.70)
shift SS   5,466 tables, 0 off, worst -2.12 ps at ``out_data[100]`` (tolerance 4.42)
shift TT   5,466 tables, 0 off, worst -1.21 ps at ``out_data[100]`` (tolerance 4.13)
shift FF   5,466 tables, 0 off, worst -0.99 ps at ``out_data[127]`` (tolerance 2.70)
=========  ======================================================================

The standalone SDC of each mode read sign-off's slack to the picosecond at
every corner, the six planted faults of the views failed as they must, and
the abstract equals release 2.1's in size and in every signal and supply
pin. These are the figures that the checkout gave (``handoff_views.rst``).
Releases 1.0 and 2.1 passed their per-arc checks with 0 of 5,466 tables off
as well. Releases 1.1, 2.2, 3.0 and 4.0 did not run their hand-off in this
clone; their views were last built and checked in release 4.0's clone.
