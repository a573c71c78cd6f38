DRC window draws on release 2.2
===============================

Release 2.2 is run v1, release 2.1's layout with a metal-only change of 29
nets (``metal_eco_2_2.rst``). The sign-off command's DRC deck judges 76 of the
die's 378 windows of 10 um each run. To judge more of the change's wires, the
drc check ran eight more times on v1's GDS with seeds 2 to 9, at commit
``8b9f428`` and later, three runs at a time::

    signoff run signoff/shama_pfb_1200_eco.toml -j 3 --only drc --seed N --out build/drc_1200_r22/seedN

Seeds 2 to 6 ran with three cores each (917 to 939 s a run), and seeds 7 to 9
with two (1,403 to 1,471 s) while a clean clone's release run shared the
machine. The sign-off draw is that of the ``--record`` run of v1. Every run
read the GDS with SHA-256 ``7b333fa8``, and every run ended
``PASS  drc  3 of 3 items passed``.

Counting the windows
--------------------

The census script counts the windows judged, as described in the record "DRC
window draws on release 1.1", section "Counting the windows". For this
release it gained ``--nets``, which reads a file of net names and marks the
windows that any wire of those nets crosses, from the routes of the final
DEF. The file held the 29 nets that the ECO stage rerouted, from its changes
file::

    grep '^rerouted' build/shama_pfb_1200_eco/6_final_changes.txt | awk '{print $2}' > build/drc_1200_r22/changed_nets.txt
    $PYTHON_EXE scripts/drc_windows.py --config signoff/shama_pfb_1200_eco.toml \
        --nets build/drc_1200_r22/changed_nets.txt --map build/signoff/shama_pfb_1200_eco/drc \
        build/drc_1200_r22/seed2/drc ... build/drc_1200_r22/seed9/drc

A file that also names a net not in the layout (``v03_no_such_net``) was
refused before any window was read, with ``drc windows: FAIL,
build/shama_pfb_1200_eco/6_final.def: no net v03_no_such_net``.

Draws
-----

============  =======  ========  ===========  ========  ==============
Run           Seed     Windows   Not drawn    Judged    Stock markers
                                 before       markers   (not judged)
============  =======  ========  ===========  ========  ==============
v1 sign-off   default  76        76           0         28,043
extra         2        76        46           0         26,753
extra         3        76        31           0         26,766
extra         4        76        21           0         26,455
extra         5        76        13           0         26,455
extra         6        76        9            0         26,530
extra         7        76        10           0         26,488
extra         8        76        12           0         27,043
extra         9        76        3            0         27,354
All                                           0         (221 windows)
============  =======  ========  ===========  ========  ==============

The nine runs judged 221 of the 378 windows, with no judged marker. The 463
windows drawn more than once were all alike in bytes. The first seven draws
judged 206 windows, as they did on h1, so a draw follows the seed far more
than the change.

Windows with the change's wires
-------------------------------

The 979 wire segments of the 29 nets lie in 32 windows, and 22 of them were
judged. 120 segments lie only in windows that no draw reached. The windows
of the three groups in use (57, 51 and 50) were all judged. The ten that were
not:

======  ===  ==============  ===============  ========
Column  Row  x (um)          y (um)           Segments
======  ===  ==============  ===============  ========
4       15   39.7 - 49.7     144.9 - 154.6    1
5       15   49.7 - 59.6     144.9 - 154.6    1
6       15   59.6 - 69.6     144.9 - 154.6    1
7       15   69.6 - 79.5     144.9 - 154.6    59
4       13   39.7 - 49.7     125.6 - 135.2    2
5       13   49.7 - 59.6     125.6 - 135.2    2
6       13   59.6 - 69.6     125.6 - 135.2    2
3       12   29.8 - 39.7     115.9 - 125.6    27
2       11   19.9 - 29.8     106.3 - 115.9    12
3       11   29.8 - 39.7     106.3 - 115.9    44
======  ===  ==============  ===============  ========

The windows of rows 13 and 15 in columns 4 to 6 hold the two long nets
between groups 51 and 57 where they cross the macro between the first and
second channels.
Column 7 row 15 holds the flag's set and hold terms and the taps beside the
E7 registers, and columns 2 and 3 of rows 11 and 12 the clear and read terms
beside the register file.

Not judged
----------

157 of the 378 windows, 10 of them with the change's wires, were never
drawn. The sign-off command picks its windows by seed, so these can only be
reached by more draws, and none was made after seed 9.
