Releases 3.1, 4.1 and 5.1
=========================

Releases 3.1, 4.1 and 5.1 are the compact, four-macro and power-recovery
derivatives of the 1.2 GHz grade laid out afresh from version 0x04, runs c3,
w3 and l6 (``version_04.rst``), and release 5.1's layout is signed off at
1.1 GHz as well. Releases 1.0, 1.1, 2.1 and 2.2 are not changed and rebuild
byte for byte.

The releases are commit ``097c9d9``. One clone beside the project, made at
that commit with an empty build folder and not moved to any other commit,
ran ``make ci`` with an empty HOME and then::

    make signoff SIGNOFF_OPTIONS=--release

CI passed 37 steps with 0 failed in 21 minutes, while two other builds ran on
the machine. The release run took 157 minutes on 15 cores beside the same two
builds, exit 0.

Sign-off
--------

Every step passed (``signoff: 0 of 78 failed``), and each final DEF came out
byte for byte that of the run it was signed off from:

=========  ===========================  ==========  ==============================================
Release    Configuration                Final DEF   Verdict
=========  ===========================  ==========  ==============================================
1.0        ``shama_pfb``                423cbfd2    SIGNOFF PASS, 29 passed (run r3's DEF)
1.1        ``shama_pfb_eco``            2fbd51b1    SIGNOFF PASS, 30 passed (ECO run e6's DEF)
2.1        ``shama_pfb_1200``           6d788b1d    SIGNOFF PASS, 30 passed (run h1's DEF)
2.2        ``shama_pfb_1200_eco``       a464a408    SIGNOFF PASS, 30 passed (run v1's DEF)
3.1        ``shama_pfb_1200_compact``   d3c06ffc    SIGNOFF PASS, 29 passed (run c3's DEF)
4.1        ``shama_pfb_1200_w256``      635ea60a    SIGNOFF PASS, 31 passed (run w3's DEF)
5.1        ``shama_pfb_1200_lp``        bf424862    SIGNOFF PASS, 31 passed (run l6's DEF)
5.1        ``shama_pfb_lp``, 909 ps     bf424862    SIGNOFF PASS, 31 passed (run l6's DEF)
=========  ===========================  ==========  ==============================================

The DEF figures are MD5 prefixes. Each run had the release bars, and each
record check found its figures within the tolerance of ``signoff.csv``, so
the figures of ``version_04.rst`` and the README are those of this run.
Release 5.1's run at 1.1 GHz, in the sign-off command's words::

    figures: bench_frames_per_cycle=1 bench_cycles=2111 synth_cells=43110 die_area_um2=36281 core_area_um2=34647
             cell_area_um2=7757.3 wire_length_um=3.7309e+05 power_mw=55.69 period_ns=0.909 setup_slack_ns=0.073015
             hold_slack_ns=0.009131 timed_endpoints=35660 exceptions=6 ...
    SIGNOFF PASS shama_pfb_lp: 31 passed; not applicable: antenna, rebuilt, levels

The own checks of every release passed in the same run, those of 3.1, 4.1
and 5.1 with the reset path check among them, and release 1.0's netlist
failed that check on its 33 endpoints in CI, as it must.

Releases 1.0, 1.1, 2.1 and 2.2 were signed off against the locked testbench
as it now stands, with its new reset rules, and passed.

Hand-off
--------

The hand-off views of 3.1, 4.1 and 5.1 were not built in this clone. They
were built in the project's checkout from the same layouts, after its own
sign-off runs of 1.0 and 2.1, whose abstracts they are compared with
(``handoff_views.rst``, section Releases 3.1, 4.1 and 5.1).
