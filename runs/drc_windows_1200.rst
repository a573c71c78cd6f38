DRC window draws on the 1.2 GHz grade
=====================================

The sign-off command's DRC deck judges a sample of the die's 10 um windows,
76 of the 378 each run, and the 1.2 GHz grade had been judged on its sign-off
draw alone. The layout is run g1 of the grade, whose final DEF has MD5
``ccb2da67`` (SHA-256 ``8d419ddc``) and whose GDS has SHA-256 ``9b7252a3``.
Its sign-off run read that GDS. To judge more of the die, the drc check was
run six more times on the same GDS with seeds 2 to 7, one run at a time with
three cores each, while a release run shared the machine::

    signoff run signoff/shama_pfb_1200.toml -j 3 --only drc --seed N --out build/drc_1200/seedN

Each run's report gives the DEF and GDS hashes above as its inputs, and the
GDS had the same hash before and after every run. The drc check took 894 to
1,009 s in each run, and the six runs took 97 minutes.

Counting the windows
--------------------

You count the windows judged with the census script, as described in the
record "DRC window draws on release 1.1", section "Counting the windows".
The grade has no ECO cells, so no prefix is given::

    python3 scripts/drc_windows.py --config signoff/shama_pfb_1200.toml --map \
        build/signoff/shama_pfb_1200/drc build/drc_1200/seed2/drc build/drc_1200/seed3/drc \
        build/drc_1200/seed4/drc build/drc_1200/seed5/drc build/drc_1200/seed6/drc \
        build/drc_1200/seed7/drc

The script was used as it stands. The grade keeps release 1.0's die, so the
grid is again 21 columns by 18 rows, and every window was placed without a
tie. Two faults were planted to see it fail on this layout:

* Seed 2 of the grade counted beside seed 2 of release 1.1, without
  ``--config``, ended with ``68 windows drawn again: 0 alike in bytes, 0 in
  shapes, 68 differ`` and a FAIL, because the grade's placement is its own.
* The same pair with the grade's configuration ended with ``drc windows:
  FAIL, build/drc_eco/seed2/report.json: a run of shama_pfb_eco, not of
  shama_pfb_1200``.

Draws
-----

Every run ended ``PASS  drc  3 of 3 items passed``, with the GDS held to the
database (0 wires missing, 0 cells differing). No judged marker was found, so
there was nothing to fix.

============  =======  ========  =============  ===========  ==============
Run           Seed     Windows   Not drawn      Judged       Stock markers
                                 before         markers      (not judged)
============  =======  ========  =============  ===========  ==============
g1 sign-off   default  76        76             0            27,644
extra         2        76        46             0            26,777
extra         3        76        31             0            26,481
extra         4        76        20             0            26,261
extra         5        76        13             0            26,238
extra         6        76        8              0            26,601
extra         7        76        10             0            26,443
All                                             0            (204 windows)
============  =======  ========  =============  ===========  ==============

The seven runs together judged 204 of the 378 windows. The 328 windows drawn
more than once were all alike in bytes.

The stock markers fall in the same 14 rules as on release 1.1 in
every draw but seed 7's, which has 11. Seed 7 has no marker of LIG.LISD.S.7,
LIG.SDT.S.8 or V1.S.4. In the other six draws these rules have 2 to 28
markers each, and their centres lie in four grid cells (column 2 row 17,
column 5 row 7, column 7 row 6 and column 9 row 6), none of which seed 7
drew. That was a one-off count from the runs' marker lists, not part of the
census.

A one-off placement of release 1.1's windows by the same rule found that
the sign-off draws of the grade and of release 1.1 share 70 of their 76 grid
cells, and that seeds 2 to 7 share 67 to 72 on the two layouts. Release 1.1
reached 203 windows with the same seven draws, 194 of them the grade's. As
on release 1.1, a draw follows the seed far more than the layout, so other
seeds are needed to reach the windows that these have missed.

The map shows the windows judged (``#``) and not judged (``.``), north at the
top. The upper nine rows hold the SRAM row, and the draws reached the
channels between the macros and the macros' edges.

::

    ..##...##...##....##.
    ..##...##...##...#...
    ..##....#...##...##..
    ..##....#...##...##..
    ..#....##.#.##...##.#
    ..#....##...##......#
    ........#.#.##..#....
    ...#...####.##....#..
    ...##...#.#####..###.
    #####.############.##
    .###.############..##
    ###############....##
    .################....
    ##############..##..#
    #############.....#.#
    #..######.####.#....#
    ..###########....#..#
    ...#########.........

What was not judged
-------------------

174 of the 378 windows have not been through the deck on this layout. 121 of
them lie in the SRAM row, and all but 3 of those overlap a macro. The macros
are black boxes without layout, so there the deck would judge only the
block's own shapes over and between them. The other 53 lie in the logic
strip, 40 of them in its eight eastern columns, and hold standard cells that
the deck has not judged.

The count of 204 cannot be repeated. After the census, the grade's layout in
``build/shama_pfb_1200`` was rebuilt, and a new sign-off run of the grade
emptied ``build/signoff/shama_pfb_1200``, so the sign-off draw's windows are
gone. The final DEF there now has MD5 ``d44a1eec`` and the GDS SHA-256
``7d2df40b``, and no draw in this record has judged that layout. Seeds 2 to 7
alone, counted again after the rebuild from their own folders, give 192
windows with 264 drawn again, all alike in bytes.
