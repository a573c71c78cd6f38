DRC window draws on release 2.1
===============================

Release 2.1 of the 1.2 GHz grade is run h1, which adds 66 groups of spare
cells to the grade's base layers. The groups are named ``spare_g0`` to
``spare_g65``, and each holds 14 cells named ``spare_g<k>_<kind>_<n>``. Groups
0 to 49 stand on the 10 x 5 tiles of the logic strip, and groups 50 to 65
stand four along each macro channel. The sign-off command's DRC deck judges
76 of the die's 378 windows of 10 um each run, and h1 had been judged on its
sign-off draw alone. To judge more of the die, and the spare groups in
particular, the drc check was run six more times on h1's GDS with seeds 2
to 7, two runs at a time with three cores each::

    signoff run signoff/shama_pfb_1200.toml -j 3 --only drc --seed N --out build/drc_1200_r21/seedN

The final DEF has MD5 ``6d788b1d`` (SHA-256 ``677b0470``) and the GDS has
SHA-256 ``4c033e91``. The sign-off run and every extra run give these two
hashes as their inputs, and the GDS had the same hash before and after
every run. The drc check took 830 to 1,035 s in each run, and the six runs
took 47 minutes, while a rehearsal sign-off and a hand-off run shared the
machine.

Counting the windows
--------------------

You count the windows judged with the census script, as described in the
record "DRC window draws on release 1.1", section "Counting the windows".
The prefix ``spare_`` lists the windows that hold spare cells::

    python3 scripts/drc_windows.py --config signoff/shama_pfb_1200.toml --prefix spare_ --map \
        build/signoff/shama_pfb_1200/drc build/drc_1200_r21/seed2/drc build/drc_1200_r21/seed3/drc \
        build/drc_1200_r21/seed4/drc build/drc_1200_r21/seed5/drc build/drc_1200_r21/seed6/drc \
        build/drc_1200_r21/seed7/drc

The script was used as it stands. It read the 924 components named
``spare_*`` from the final DEF and their sizes from the platform's LEF files,
and it placed every window without a tie on the grid of 21 columns by 18
rows. Note that the prefix matches components only, so the 66 tie nets named
``spare_g<k>_tie_net`` are not counted. Two faults were planted to see it
fail on this layout:

* The prefix ``spare_g66_``, a group that does not exist, ended the census
  with ``drc windows: FAIL, build/shama_pfb_1200/6_final.def: no component
  name starts with spare_g66_``.
* The sign-off draw counted beside seed 2 of run g1, from the record "DRC
  window draws on the 1.2 GHz grade", ended with ``30 windows drawn again: 0
  alike in bytes, 0 in shapes, 30 differ`` and a FAIL, because g1's GDS
  (``9b7252a3``) is a placement of its own, without spare cells.

Draws
-----

Every run ended ``PASS  drc  3 of 3 items passed``, with the GDS held to the
database (0 wires missing, 0 cells differing). No judged marker was found, so
there was nothing to fix.

============  =======  ========  ===========  ========  ==============  =========
Run           Seed     Windows   Not drawn    Judged    Stock markers   drc
                                 before       markers   (not judged)    check (s)
============  =======  ========  ===========  ========  ==============  =========
h1 sign-off   default  76        76           0         28,044          922
extra         2        76        46           0         26,751          1,035
extra         3        76        31           0         26,767          1,033
extra         4        76        21           0         26,457          931
extra         5        76        13           0         26,454          955
extra         6        76        9            0         26,534          844
extra         7        76        10           0         26,490          830
All                                           0         (206 windows)
============  =======  ========  ===========  ========  ==============  =========

The seven runs together judged 206 of the 378 windows. The 326 windows drawn
more than once were all alike in bytes. The same seven seeds judged 204
windows on run g1, and each seed here added within one window of what it
added there, so a draw still follows the seed far more than the layout.

The stock markers fall in the same 14 rules in every draw but seed 7's,
which has no marker of LIG.SDT.S.8 or V1.S.4. These two rules have 2 to 14
markers in each of the other draws. That was a one-off count from the runs'
marker lists, not part of the census.

Windows with spare cells
------------------------

The 924 spare cells lie in 84 windows, and 22 of them cross a window edge.
67 of the 84 windows were judged, against 28 in the sign-off draw alone, and
734 of the cells lie in a judged window. Every channel group spans two
columns of the grid, and groups 11 and 12 cross from row 2 into row 3. A
one-off count by group from the census map gives the following.

=================  ======  ==============  ================  =============
Groups             Count   All windows     Some windows      No window
                           judged          judged            judged
=================  ======  ==============  ================  =============
Logic strip        50      40              0                 10
Macro channels     16      10              5                 1
All                66      50              5                 11
=================  ======  ==============  ================  =============

The 17 windows with spare cells that were not judged are listed below.

======  ===  ==============  ===============  =====  =====
Column  Row  x (um)          y (um)           Group  Cells
======  ===  ==============  ===============  =====  =====
18      16   178.8 - 188.8   154.6 - 164.2    65     11
7       14   69.6 - 79.5     135.2 - 144.9    56     11
3       12   29.8 - 39.7     115.9 - 125.6    51     2
17      12   168.9 - 178.8   115.9 - 125.6    63     4
18      12   178.8 - 188.8   115.9 - 125.6    63     11
2       10   19.9 - 29.8     96.6 - 106.3     50     13
17      10   168.9 - 178.8   96.6 - 106.3     62     4
5       8    49.7 - 59.6     77.3 - 86.9      42     14
15      6    149.0 - 159.0   58.0 - 67.6      37     14
17      6    168.9 - 178.8   58.0 - 67.6      38     14
15      4    149.0 - 159.0   38.6 - 48.3      27     14
1       2    9.9 - 19.9      19.3 - 29.0      10     14
19      2    188.8 - 198.7   19.3 - 29.0      19     14
1       1    9.9 - 19.9      9.7 - 19.3       0      14
13      1    129.2 - 139.1   9.7 - 19.3       6      14
15      1    149.0 - 159.0   9.7 - 19.3       7      14
19      1    188.8 - 198.7   9.7 - 19.3       9      14
======  ===  ==============  ===============  =====  =====

The map shows the windows judged (``#``) and not judged (``.``), with ``E``
and ``e`` for the same with spare cells, north at the top. The upper nine
rows hold the SRAM row, and the four channels lie in columns 2 and 3, 7 and
8, 12 and 13, and 17 and 18.

::

    ..##...##...##....##.
    ..EE...EE...EE...Ee..
    ..##....#...##...##..
    ..EE...eE...EE...EE..
    ..#....##.#.##...##.#
    ..Ee...EE...EE...ee.#
    ........#.#.##..#....
    ..eE...EE##.EE...eE..
    ...##...#.#####..###.
    #E#E#e#E#E#E#E#E#E.E#
    .###.############..##
    #E#E#E#E#E#E#E#e.e.E#
    .################....
    #E#E#E#E#E#E#E.e#E.E#
    ###E#E#######.....#.#
    #e.E#E#E#E#E#E.E.E.e#
    .e.E#E#E#E#E#e.e.E.e#
    ...#########.........

What was not judged
-------------------

172 of the 378 windows have not been through the deck on this layout. 121 of
them lie in the SRAM row, and all but 3 of those overlap a macro. The macros
are black boxes without layout, so there the deck would judge only the
block's own shapes over and between them. The other 51 lie in the logic
strip, 38 of them in its eight eastern columns, and 21 in its two southern
rows. 190 of the 924 spare cells lie only in windows not judged. They are
the whole of 10 strip groups and of channel group 63, and the part of
channel groups 50, 51, 56, 62 and 65 beyond the judged column.

A spare cell is counted in a window by its outline from the DEF. The deck
also sees the 0.6 um past each window's edges, so a cell near the edge of a
window not judged may still have been partly judged from its neighbour. The
census does not count that.

The extra runs ran the drc check alone, so their reports sign off nothing.
The other checks of h1 are those of its sign-off run. Reaching the windows
above takes other seeds, because seeds 2 to 7 would draw the same windows
again on this GDS. The sign-off draw's windows are kept in
``build/signoff/shama_pfb_1200`` only until the next sign-off run of the
grade empties that folder, and this count of 206 then cannot be repeated.
