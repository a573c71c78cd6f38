Release 1.1
===========

Release 1.1 is commit ``0384fc7`` on main: version 0x02 of the block, made as
a functional ECO on release 1.0's layout (``runs/eco_1_1.rst``). It was built
from a clean clone of that commit beside the project, with an empty build
folder, by::

    make signoff SIGNOFF_OPTIONS=--release
    make handoff

The first command rebuilt release 1.0 from the RTL, signed it off and ran its
own checks, then applied the ECO to 1.0's final database, signed off release
1.1 with its own configuration (``signoff/shama_pfb_eco.toml``) and ran the
same own checks on its layout and patched RTL, and the ECO's own checks. The
release bars were on for both sign-off runs. 1.0's final DEF came out byte for
byte that of run r3 (MD5 ``423cbfd2``), and 1.1's byte for byte that of ECO
run e6 (MD5 ``2fbd51b1``).

Verdict lines::

    SIGNOFF PASS shama_pfb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  frozen       7 of 7 items passed, 162 s
            note: placement: frozen.except allows 50 changes
    PASS  slack        42 of 42 items passed, 175 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS shama_pfb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    eco bounds: pass
    eco compare: the release netlist against itself fails with "the two netlists are equivalent, so nothing changed", as it must
    eco patch fault: a changed context line fails with "build/eco/patch_fault/rtl.patch does not apply cleanly to the release sources, so the tree is not made", as it must
    eco realign test: pass in 0.3 s
    signoff: 0 of 17 failed

Both record checks compared the run's figures with ``runs/signoff.csv`` and
found all 17 the same. Nothing stands in ``signoff/pending``. ``make handoff``
built both releases' views, and each passed its check against its own
sign-off run, with the five planted faults failing in each (10 in all).

The ECO's frozen figures
------------------------

==============  ======  ======  ===============================
Figure          Bound   1.1     Before the ECO (release 1.0)
==============  ======  ======  ===============================
cells_moved     0       0       --
cells_added     105     84      50,660 placed cells
cells_removed   63      50      --
cells_resized   --      0       --
nets_rerouted   294     221     --
==============  ======  ======  ===============================

Figures
-------

======================================  ====================  ====================
Figure                                  Release 1.0           Release 1.1
======================================  ====================  ====================
Setup slack, SS                         +6.1 ps               +6.2 ps
Hold slack, FF, func and shift          +9.1 ps               +9.1 ps
core_clk insertion, SS / TT / FF        281.0 / 205.9 /       281.2 / 205.9 /
                                        165.9 ps              165.9 ps
core_clk skew, SS                       39.7 ps               39.6 ps
cfg_clk insertion, SS                   271.1 ps              272.2 ps
Placed cells                            50,660                50,694
Vt census R / L / SL                    78.3 / 20.9 / 0.8%    78.3 / 20.9 / 0.8%
Static IR drop                          1.35% (estimate)      1.35% (estimate)
Power, workload                         69.0 mW (estimate)    69.0 mW (estimate)
DRC markers judged                      0                     0
======================================  ====================  ====================

The fresh clone of the same commit also passed ``.ci/run`` with an empty HOME:
14 passed and 0 failed, the ECO's lint, REALIGN_COUNT test and lock, design
and bench checks included. That clone sat under ``/var/cache``, with no lock
folder beside it, so its lock checks read N/A.

Not run for this release: as for release 1.0 (``README.md``). The DRC deck
drew its sample of windows once on 1.1's layout.
