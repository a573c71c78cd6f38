DRC window draws on release 1.1
===============================

The sign-off command's DRC deck judges a sample of the die's 10 um windows,
76 of the 378 each run, and release 1.1 had been judged on its sign-off draw
alone. Its functional ECO placed 84 new cells, named ``eco_1_1_cell_N`` in the
final DEF, in the north-west part of the logic strip and in the channel
between the first two SRAMs. To judge more of the die, and those cells in
particular, the drc check was run eight more times on 1.1's final GDS with
the seeds used on r3, two runs at a time with three cores each::

    signoff run signoff/shama_pfb_eco.toml -j 3 --only drc --seed N --out build/drc_eco/seedN

The GDS was streamed from the final DEF of release 1.1, commit ``0384fc7``.
That DEF still has MD5 ``2fbd51b1``, as the release record gives. The drc
check took 942 to 1,126 s in each run, and the eight runs took 69 minutes,
while the 1.2 GHz grade's sign-off ran on the same machine.

Counting the windows
--------------------

You count the windows judged with the census script, which reads the drc
folder of each run and, with ``--prefix``, the final DEF::

    python3 scripts/drc_windows.py --config signoff/shama_pfb_eco.toml --prefix eco_1_1_ --map \
        build/signoff/shama_pfb_eco/drc build/drc_eco/seed2/drc build/drc_eco/seed3/drc \
        build/drc_eco/seed4/drc build/drc_eco/seed5/drc build/drc_eco/seed6/drc \
        build/drc_eco/seed7/drc build/drc_eco/seed8/drc build/drc_eco/seed9/drc

The die is cut into 21 columns by 18 rows, so a window is 9.94 um wide and
9.66 um tall. A window's GDS holds every shape that touches the window grown
by 0.6 um, plus one tap cell, and the script places it on the grid cell whose
grown zone touches the most of its shapes. Every window that a later run
draws again is held to the first one on its grid cell, first by its bytes
with the GDS dates blanked, then shape by shape. A window that differs stops
the census, because it means either a misplaced window or runs on different
layouts. The script also reads each run's report for its figures and for the
hash of the GDS it read.

===============  ============================================================
Option           Use
===============  ============================================================
``--config``     Sign-off configuration. Its name must match every run, and
                 it gives the DEF and GDS.
``--gds``        GDS the runs are held to (default: the configuration's).
``--def``        Final DEF (default: the configuration's).
``--prefix``     Start of the names of the cells whose windows are listed.
``--lef``        LEF files with the cells' sizes (default: the ASAP7
                 platform's standard cells).
``--margin``     How far past its edges a window's GDS reaches (0.6 um).
``--map``        Prints the map of windows.
===============  ============================================================

Called with folders alone, as on r3, the script counts the windows of those
runs, now with the placement rule given below. It fails on a prefix that no
component matches, on a component whose placement it cannot read, on a
window that two grid cells fit equally, on two windows of one run on one grid
cell, and on a run whose number of window files differs from its report.
Two faults were planted to see it fail:

* The prefix ``eco_1_2_`` ended the census with ``drc windows: FAIL,
  build/shama_pfb_eco/6_final.def: no component name starts with eco_1_2_``.
* A copy of seed 3's run with the largest M2 shape taken out of every window,
  counted beside seed 2, ended with ``28 windows drawn again: 0 alike in
  bytes, 0 in shapes, 28 differ`` and a FAIL.

Draws
-----

Every run ended ``PASS  drc  3 of 3 items passed``, with the GDS held to the
database (0 wires missing, 0 cells differing). No judged marker was found.
The stock markers fall in the same 14 rules in every draw, as on r3.

============  =======  ========  =============  ===========  ==============
Run           Seed     Windows   Not drawn      Judged       Stock markers
                                 before         markers      (not judged)
============  =======  ========  =============  ===========  ==============
1.1 sign-off  default  76        76             0            27,128
extra         2        76        47             0            26,814
extra         3        76        32             0            26,539
extra         4        76        19             0            26,468
extra         5        76        10             0            26,058
extra         6        76        8              0            26,691
extra         7        76        11             0            26,497
extra         8        76        11             0            26,073
extra         9        76        4              0            26,229
All                                             0            (218 windows)
============  =======  ========  =============  ===========  ==============

The nine runs together judged 218 of the 378 windows. The 466 windows drawn
more than once were all alike in bytes. The sign-off draws of releases 1.0
and 1.1 fell on the same 76 windows, and seeds 2 to 9 added nearly as many
windows as on r3, so a draw seems to follow the seed far more than the
layout.

The sign-off run read a GDS with SHA-256 ``1918f5e1``, while the file now has
``59e26d9a`` (MD5 ``1bf4bbf0``). The GDS was streamed again from the same
DEF after that run. Streaming the DEF once more into a scratch file gave the
same bytes as the file now once the dates were blanked. That was a one-off
check, not part of the census. In the census, 68 of the sign-off run's 76
windows were alike in bytes to the same windows of the later runs. Its other
8 windows were drawn by no other run and could not be compared.

Windows with ECO cells
----------------------

The 84 ECO cells lie in 20 windows, and 3 of them cross a window edge. 16 of
the 20 windows were judged, against 5 in the sign-off draw alone. 73 of the
84 cells lie in a judged window.

======  ===  ============  =============  =====  ==================
Column  Row  x (um)        y (um)         Cells  First judged by
======  ===  ============  =============  =====  ==================
3       12   29.8 - 39.7   115.9 - 125.6  9      seed 5
3       11   29.8 - 39.7   106.3 - 115.9  7      not judged
3       10   29.8 - 39.7   96.6 - 106.3   4      seed 4
2       9    19.9 - 29.8   86.9 - 96.6    1      seed 8
3       9    29.8 - 39.7   86.9 - 96.6    5      sign-off
4       9    39.7 - 49.7   86.9 - 96.6    6      seed 4
6       9    59.6 - 69.6   86.9 - 96.6    1      not judged
3       8    29.8 - 39.7   77.3 - 86.9    16     sign-off
4       8    39.7 - 49.7   77.3 - 86.9    9      sign-off
5       8    49.7 - 59.6   77.3 - 86.9    2      not judged
6       8    59.6 - 69.6   77.3 - 86.9    1      not judged
3       7    29.8 - 39.7   67.6 - 77.3    15     seed 2
4       7    39.7 - 49.7   67.6 - 77.3    2      seed 4
8       7    79.5 - 89.4   67.6 - 77.3    1      seed 2
4       6    39.7 - 49.7   58.0 - 67.6    1      seed 4
5       6    49.7 - 59.6   58.0 - 67.6    1      sign-off
8       6    79.5 - 89.4   58.0 - 67.6    2      seed 2
6       4    59.6 - 69.6   38.6 - 48.3    1      sign-off
6       3    59.6 - 69.6   29.0 - 38.6    2      seed 2
7       3    69.6 - 79.5   29.0 - 38.6    1      seed 3
======  ===  ============  =============  =====  ==================

The map shows the windows judged (``#``) and not judged (``.``), with ``E``
and ``e`` for the same with ECO cells, north at the top. The upper nine rows
hold the SRAM row, and the draws reached the channels between the macros.

::

    ..##...##...##....##.
    ..##...##...##...##.#
    ..##....#...##...##..
    ..##..###...##...##..
    ..##...##.#.##...##.#
    ..#E...##...##......#
    ..#e....#.#.##..#....
    ..#E...####.##....##.
    .#EEE.e.#.#####..####
    .##EEee##############
    ..#EE..#E#########.##
    #.##EE##E######.#.###
    .##############.....#
    ######E#######..##..#
    ######EE#####.....#.#
    #############..#....#
    #.###########.#..#..#
    ...#######.#.....#...

Placing the windows
-------------------

The census of r3 placed each window by the metal area near the centre of its
layers. Over the SRAMs that rule can pick the grid cell beside the window,
because the cells in the margin or the added tap cell can outweigh the
window's own shapes. On these nine runs it put 6 of the 684 windows one column
or row off, all over the SRAMs, two of them on one grid cell, and counted 217
windows. The r3 count in the record "DRC window draws on r3" was made with
that rule and has not been recounted, because the folders of its extra runs
are no longer in the build folder.

What was not judged
-------------------

160 of the 378 windows have not been through the deck on this layout. 109 of
them lie in the SRAM row, mostly over the macros, and 51 lie in the logic
strip, most of them in its south-east part. Four windows with ECO cells were
not judged, and they hold 11 of the 84 cells: column 3 row 11 in the channel
(7 cells), column 6 row 9 (1 cell), and columns 5 and 6 of row 8 (3 cells).
Seeds 2 to 9 would draw the same windows again on this GDS, so reaching these
four takes other seeds.

The ECO changed more of the layout than the windows that hold its cells. Its
rerouted nets and removed gates reach further. The same 76 windows of the
release 1.0 and 1.1 sign-off draws were compared by the census script,
which stops on them as it must. 30 of them differ, the 5 with ECO cells and
25 without. This census counts only the windows with ECO cells, and does not
say which windows the ECO changed.
