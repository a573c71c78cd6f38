DRC window draws on release 3.0
===============================

Release 3.0 is run c2, the compact derivative laid out afresh in a die of
186.948 x 155.790 um (``compact_1200.rst``). The sign-off command's DRC deck
judges 61 of the die's 304 windows of about 10 um each run. To judge more of
the layout, the drc check ran six more times on c2's GDS with seeds 2 to 7, at
commit ``ff905aa``'s layout (unchanged since ``9d5de28``), three runs at a
time with three cores each (592 to 650 s a run)::

    signoff run signoff/shama_pfb_1200_compact.toml -j 3 --only drc --seed N --out build/drc_compact/seedN

The sign-off draw is that of the ``--record`` run of c2. Every run read the
GDS with SHA-256 ``a9ae2b17`` and ended ``PASS  drc  3 of 3 items passed``.

The census script counts the windows judged, as in the record "DRC window
draws on release 1.1", section "Counting the windows", and with ``--prefix
spare_`` the windows that hold spare cells::

    $PYTHON_EXE scripts/drc_windows.py --config signoff/shama_pfb_1200_compact.toml --prefix spare_ \
        build/signoff/shama_pfb_1200_compact/drc build/drc_compact/seed2/drc ... build/drc_compact/seed7/drc

Draws
-----

============  =======  ========  ===========  ========  ==============
Run           Seed     Windows   Not drawn    Judged    Stock markers
                                 before       markers   (not judged)
============  =======  ========  ===========  ========  ==============
c2 sign-off   default  61        61           0         23,424
extra         2        61        40           0         23,067
extra         3        61        30           0         22,783
extra         4        61        20           0         23,426
extra         5        61        11           0         23,596
extra         6        61        9            0         22,494
extra         7        61        4            0         23,074
All                                           0         (175 windows)
============  =======  ========  ===========  ========  ==============

The seven runs judged 175 of the 304 windows, with no judged marker. The 252
windows drawn more than once were all alike in bytes. The draws add fewer new
windows each time (4 in the seventh), as on the earlier releases, so further
seeds were not run: 129 windows were never judged.

Spare cells and channels
------------------------

The 728 spare cells lie in 67 windows, and 58 of them were judged. 105
spare cells lie only in the nine windows that no draw reached:

======  ===  ==============  ===============  =====
Column  Row  x (um)          y (um)           Cells
======  ===  ==============  ===============  =====
7       14   68.9 - 78.7     136.3 - 146.1    14
11      10   108.2 - 118.1   97.4 - 107.1     11
16      10   157.4 - 167.3   97.4 - 107.1     14
7       8    68.9 - 78.7     77.9 - 87.6      14
5       6    49.2 - 59.0     58.4 - 68.2      14
7       4    68.9 - 78.7     38.9 - 48.7      14
17      2    167.3 - 177.1   19.5 - 29.2      14
1       1    9.8 - 19.7      9.7 - 19.5       14
18      1    177.1 - 186.9   9.7 - 19.5       1
======  ===  ==============  ===============  =====

Four of them (column 7 rows 8 and 14, columns 11 and 16 row 10) lie in the
channels between the macros, where the derivative's rows are 10.1 um wide
and the wiring to the SRAM pins is densest. The other five are in the logic
strip.

Not run: the 129 windows that no draw reached, and a deck run over the whole
die.
