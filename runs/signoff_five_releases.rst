Sign-off without releases 1.1 and 2.2
=====================================

Commit ``00bdde2`` takes release 1.1's functional ECO on 1.0's layout and
release 2.2's metal-only change on 2.1's layout out of ``make signoff``,
``make handoff`` and CI. Releases 3.1, 4.1 and 5.1 take their slots, and
nothing that those three build reads the two layouts. The Makefile no longer
includes ``eco/layout.mk`` or ``eco/version_03.mk``, which stay in the tree,
and releases 1.1 and 2.2 are built at their own commits (``0384fc7`` and
``14346f1``). No layout input changed.

Two clones beside the project, made at ``00bdde2`` with empty build folders
and not moved to any other commit, ran::

    .ci/run                                  # with an empty HOME
    make signoff SIGNOFF_OPTIONS=--release

the first in one clone and the second in the other, side by side. CI passed
33 steps with 0 failed in 1,210 s, four fewer steps than at ``097c9d9``
(``eco-lint``, ``eco-signoff-function``, ``v03-lint`` and
``v03-signoff-bench``). The sign-off run took 132 minutes (7,890 s) on
15 cores, exit 0, the first 20 minutes of it beside CI.

Sign-off
--------

Every step passed (``signoff: 0 of 59 failed``, against 78 steps at
``097c9d9``), and each final DEF came out byte for byte that of the run it was
signed off from:

=========  ===========================  ==========  ==============================================
Release    Configuration                Final DEF   Verdict
=========  ===========================  ==========  ==============================================
1.0        ``shama_pfb``                423cbfd2    SIGNOFF PASS, 29 passed (run r3's DEF)
2.1        ``shama_pfb_1200``           6d788b1d    SIGNOFF PASS, 30 passed (run h1's DEF)
3.1        ``shama_pfb_1200_compact``   d3c06ffc    SIGNOFF PASS, 29 passed (run c3's DEF)
4.1        ``shama_pfb_1200_w256``      635ea60a    SIGNOFF PASS, 31 passed (run w3's DEF)
5.1        ``shama_pfb_1200_lp``        bf424862    SIGNOFF PASS, 31 passed (run l6's DEF)
5.1        ``shama_pfb_lp``, 909 ps     bf424862    SIGNOFF PASS, 31 passed (run l6's DEF)
=========  ===========================  ==========  ==============================================

The verdict lines of the run's log, in order, the last one written by the
shell that ran make, with its exit status::

    SIGNOFF PASS shama_pfb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS shama_pfb_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS shama_pfb_1200_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS shama_pfb_1200_w256: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS shama_pfb_1200_lp: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS shama_pfb_lp: 31 passed; not applicable: antenna, rebuilt, levels
    signoff: 0 of 59 failed
    SIGNOFF EXIT 0 after 7890 s

The DEF figures are MD5 prefixes. Each run had the release bars, and each
record check found its figures within the tolerance of ``signoff.csv``. The
build folder held no folder of release 1.1's or 2.2's layout
(``shama_pfb_eco``, ``shama_pfb_1200_eco``) or of version 0x03's tree
(``grade_1200_v03``) at the end, and the committed pictures that the run
draws came out unchanged.

Version 0x02's REALIGN_COUNT test and the patch fault, which ran among
release 1.1's steps before, ran among release 2.1's and passed. The own
checks of release 1.1 on its layout, the ECO's bounds and comparison
checks, and release 2.2's own checks, picture and path table did not run.

Hand-off
--------

The hand-off was not run in either clone at ``00bdde2``. A third clone,
made at ``c8b6fb0`` (which adds only this record to ``00bdde2``) with an
empty build folder, ran::

    make signoff SIGNOFF_OPTIONS=--release
    make handoff HANDOFF_THREADS=8

The sign-off run ended as above (``signoff: 0 of 59 failed``, every verdict
SIGNOFF PASS, the same five DEF prefixes) in 9,048 s. ``make handoff`` then
built and checked the views of the five releases that it now builds, in
order, about 35 minutes each:

=======  ===============================================  ==========================================
Release  Per-arc check of the six views                   Abstract
=======  ===============================================  ==========================================
1.0      0 of 5,466 tables off, worst -2.68 ps at         (reference of 2.1's and 3.1's)
         ``out_data[81]`` (tolerance 4.66 ps)
2.1      0 of 5,466 off, worst -2.74 ps at                equal to 1.0's in size and in every
         ``out_data[108]`` (tolerance 4.93 ps)            signal and supply pin
3.1      0 of 5,471 off, worst -2.10 ps at                2.1's pin order on every edge, 1.0's
         ``out_data[79]`` (tolerance 4.41 ps)             M9 straps within 1 nm
4.1      0 of 5,471 off, worst -2.81 ps at                equal to 2.1's in size and in every
         ``out_data[116]`` (tolerance 4.90 ps)            signal and supply pin
5.1      func SS: 1 of 5,471 off, ``s_axi_rvalid``        equal to 2.1's in size and in every
         clock to rise, early, +2.63 ps against a         signal and supply pin
         tolerance of 1.23 ps; the other five views
         0 off
=======  ===============================================  ==========================================

In every release the standalone SDC of each mode read sign-off's slack to
the picosecond at every corner (5.1's shift SS setup 4,763.070 ps against
4,763.069 ps, within the check's rounding), each release's six planted faults
failed as they must, and so did 2.1's two abstract faults. Release 5.1's
check failed on its one known table, the figure that the integration notes
give, and since 5.1 is the last release that ``make handoff`` builds, it
ended there::

    FAIL  arcs_func_SS: s_axi_rvalid rising_edge cell_rise early: 445.62 ps, sign-off 442.99 ps, +2.63 ps apart (tolerance 1.23)
    handoff check: FAIL, failing: arcs_func_SS
    handoff 5.1: the views fail their check, so this step fails after the abstract's comparison
    HANDOFF EXIT 2 after 12739 s

Those are the figures of the earlier check of 5.1 at the same final DEF
(``handoff_views.rst``, section Releases 3.1, 4.1 and 5.1). The miss's cause
is still not traced.
