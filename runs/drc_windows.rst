DRC window draws on r3
======================

The sign-off command's DRC deck judges a sample of the die's 10 um windows:
76 of the 378 of r3's die each run. To see more of the die, the drc check was
run eight more times on the same final GDS of run r3 (commit ``a0b10a8``),
each with another draw of windows and a folder of its own, four at a time
with three cores each::

    signoff run signoff/shama_pfb.toml -j 3 --only drc --seed N --out build/signoff_drc_seedN

``scripts/drc_windows.py`` places each window's GDS on the die's grid of
windows (21 columns by 18 rows) and counts the distinct ones over the runs.
The windows of one draw were all distinct, and the draws overlap far more
than random draws would, so the nine runs together judged 217 of the 378
windows. The census then put each window on the neighbouring grid cell with
the most metal. The script was later changed to take the cell whose zone
touches the most of the window's shapes, because on release 1.1's draws the
first rule put 6 of 684 windows one cell off over the SRAMs
(``drc_windows_eco.rst``). r3's extra run folders are gone, so its count was
not taken again with the new rule and may be one or two windows off:

============  =======  ========  =============  ===========  ==============
Run           Seed     Windows   Not drawn      Judged       Stock markers
                                 before         markers      (not judged)
============  =======  ========  =============  ===========  ==============
r3 sign-off   default  76        76             0            27,080
extra         2        76        47             0            26,793
extra         3        76        32             0            26,354
extra         4        76        19             0            26,416
extra         5        76        10             0            26,047
extra         6        76        8              0            26,394
extra         7        76        11             0            26,451
extra         8        76        10             0            26,016
extra         9        76        4              0            26,179
All                                             0            (217 windows)
============  =======  ========  =============  ===========  ==============

Each run ended ``PASS  drc  3 of 3 items passed``. No judged marker was
found, so there was nothing to fix. The stock markers fall in the same 14
rules in every draw, the rules that the kit's stock blocks break as well
(most of them V4.M5.AUX.2, V5.M6.AUX.2, V2.M3.AUX.2, M1.S.2 and LIG.S.4-5).

The map below shows the windows judged (``#``) and not judged (``.``), north
at the top. The upper nine rows hold the SRAM row: the draws reached the
channels between the macros and rarely the macros themselves.

::

    ..##...##...##....##.
    ..##...##...##...###.
    ..##....#...##...##..
    ..##..###...##...##..
    ..##...##..###...###.
    ..##...##...##.....#.
    ..#.....#..###..#....
    ..##...####.##....##.
    .####...#.#####..###.
    .####..##############
    ..###..###########.##
    #.#############.#.###
    .##############.....#
    ##############..##..#
    #############.....#.#
    #############..#....#
    #.###########.#..#..#
    ...#######.#.....#...

What is not covered: 161 of the 378 windows have not been through the deck
on this layout. 110 of them lie in the SRAM row, mostly over the macros,
which are black boxes without layout, so only the block's own M5 to M9 metal
over them is unchecked there. The other 51 lie in the logic strip, most of
them in its south-east part, and hold standard cells that the deck has not
judged.
