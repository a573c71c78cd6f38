Release 2.0
===========

Release 2.0 adds the 1.2 GHz grade (``runs/grade_1200.rst``): version 0x02 at
833 ps, laid out afresh in release 1.0's die, ports, pins and pin order, and
signed off with its own configuration (``signoff/shama_pfb_1200.toml``). It
was built from one clean clone of main beside the project, with an empty build
folder, by::

    make signoff SIGNOFF_OPTIONS=--release
    make -k handoff-1.0; make -k handoff-1.1; make -k handoff-2.0

The sign-off command ran at commit ``6c6ff1a``. The per-arc hand-off check
landed while it ran, so the clone was brought forward to commit ``15cd6e7``
for the hand-off, and the grade's step to ``221ecaa``, which makes it compare
the abstract also when the views fail their check. Those commits change only
the hand-off rules of the Makefile and ``grade_1200/grade.mk``, the hand-off
scripts and the flow notes, none of which a sign-off step reads, so release
2.0 is commit ``221ecaa``. ``-k`` let each release's hand-off go on past the
views' check, which fails (below).

Sign-off
--------

``make signoff`` rebuilt all three releases in 56 minutes on 15 cores, with
the release bars on every sign-off run. Each final DEF came out byte for byte
that of the run it was signed off from:

=========  =====================  ==========  ==========================================
Release    Configuration          Final DEF   Verdict
=========  =====================  ==========  ==========================================
1.0        ``shama_pfb``          423cbfd2    SIGNOFF PASS, 29 passed (run r3's DEF)
1.1        ``shama_pfb_eco``      2fbd51b1    SIGNOFF PASS, 30 passed (ECO run e6's DEF)
2.0        ``shama_pfb_1200``     ccb2da67    SIGNOFF PASS, 30 passed (run g1's DEF)
=========  =====================  ==========  ==========================================

Verdict lines of the grade::

    PASS  slack        42 of 42 items passed, 157 s
    PASS  frozen       4 of 4 items passed, 170 s
    PASS  power        3 of 3 items passed, 571 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS shama_pfb_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: 0 of 24 failed

Every record check found the run's figures equal to ``runs/signoff.csv``, so
the rows of 1.0 and 1.1 are unchanged. The 24 steps are the three sign-off
runs, the own checks of each release (latency, floorplan and scan check,
clock report, scan shift, reset from an unknown state, Vt census, each with its
planted faults) and the ECO's own checks.

==================================  ==================  ==================
Figure                              Release 1.1         Release 2.0
==================================  ==================  ==================
core_clk period                     909 ps              833 ps
Setup slack, SS                     +6.2 ps             +6.1 ps
Hold slack, FF                      +9.1 ps             +8.6 ps (shift)
Power, workload at TT               69.0 mW             75.7 mW
Placed cells                        50,694              50,765
Static IR drop                      1.35%               1.14%
DRC markers judged                  0                   0
==================================  ==================  ==================

Hand-off
--------

Each release's views were built into its own folder and checked against its
own sign-off run. Every check but the new per-arc comparison passed: the LEF
against the die, every view's pins and modes, the standalone SDC, whose worst
slacks equalled sign-off's at every corner and mode, and the six planted
faults of each release, 18 in all, each failing its item. The per-arc check
compared 5,466 tables a view and failed these:

========  ==================  ==================  ==================
View      1.0 off, worst      1.1 off, worst      2.0 off, worst
========  ==================  ==================  ==================
func SS   7, +13.03 ps        7, +13.03 ps        6, +12.11 ps
func TT   7, +9.32 ps         7, +9.31 ps         5, +8.71 ps
func FF   7, +6.93 ps         7, +6.93 ps         5, +6.50 ps
shift SS  5, +6.47 ps         6, +6.47 ps         8, -5.22 ps
shift TT  7, +4.16 ps         7, +4.16 ps         8, -3.23 ps
shift FF  4, +2.98 ps         4, +2.98 ps         7, -2.94 ps
========  ==================  ==================  ==================

Every failing table is on an AXI4-Lite port. In the func views the setup and
hold tables of ``s_axi_bready`` and ``s_axi_rready`` stand above sign-off's
timing, so they are pessimistic, and the layout tool's own timing of those
paths agrees with sign-off, so the error lies in how the tool writes the
views. In the shift views the clock-to-output of the ready outputs is up to
6.5 ps below sign-off's, which is optimistic, against a 10 ns shift period.
The check stays as it is, the misses stand in ``signoff/pending``, and the
views were not changed.

The grade's abstract was then compared with release 1.0's. It equals it in
size and in every signal pin's direction, layer and shape, but the supply
pins differ, and the step stopped there, before its planted fault. The supply
pins differ: the grade's M9 straps stand every 21.60 um (9 VDD and 10 VSS
shapes), 1.0's every 23.76 um (8 and 9). The power grid step sizes its straps
from an estimate of the power, which is higher at 1.2 GHz, so the grade got a
finer M9 grid. Sign-off's frozen check of ports, pins and pin order passed,
so it does not compare the supply straps. A top level whose M9 mesh is drawn for 1.0's
straps would not fit the grade unchanged, so this miss stands in
``signoff/pending`` too. Holding the grade's M9 pitch at 1.0's would keep its
drop at about 1.5% by the grade's own figures (1.14% at 21.60 um, 1.35% for
1.0 at 23.76 um and 69.0 mW), but that layout was not run for this release.

Continuous integration
----------------------

A fresh clone of commit ``15cd6e7`` under ``/var/cache``, with an empty HOME,
passed ``.ci/run`` in 6.5 minutes (``221ecaa`` changes no CI step): 17 passed and 0 failed, the grade's lint,
its lock, design and bench checks and its early run on the placement among
them. With no lock folder beside that clone, its lock checks read N/A.

Not run for this release: as for release 1.0 (``README.md``). The DRC deck
drew its sample of windows on the grade's layout in the sign-off run, and
more draws are in ``drc_windows_1200.rst``.

After the release
-----------------

The supply-strap miss was mended at once: the grade now keeps 1.0's M9 pitch
(run g3, ``grade_1200.rst``), signed off with SIGNOFF PASS in the project's
own checkout, and its LEF equals 1.0's in every pin. The comparison's planted
fault then ran for the first time and failed, but on the pin's direction,
not its shape: its script moved the first line of the pin holding "RECT",
which was ``DIRECTION``. With the script matching only shape lines, the fault
failed on the ``core_clk`` pin's shape, as it must. Release 2.0 is not
rebuilt by that change and keeps the miss. The next release of the grade
carries g3, and until then ``signoff/pending`` keeps the per-arc miss alone.

Note added at release 2.1
-------------------------

The shift views' figure above, up to 6.5 ps short, was the setup table of
``s_axi_bready``, which lies above sign-off's timing and so is pessimistic.
The ready outputs' clock-to-output was at most 4.5 ps short. The causes and
the mend are in ``handoff_views.rst``.
