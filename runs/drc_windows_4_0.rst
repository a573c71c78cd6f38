DRC window draws on release 4.0
===============================

Release 4.0 is run w2, the four-macro derivative in release 2.1's die
(``w256_1200.rst``). The sign-off command's DRC deck judges 76 of the die's
378 windows of about 10 um each run. To judge more of the layout, and the
windows at the macros' pin edges above all, the drc check ran ten more times
on w2's GDS with seeds 2 to 11, at commit ``c2dfde6``'s layout, one or two
runs at a time with three cores each (800 to 902 s a run)::

    signoff run signoff/shama_pfb_1200_w256.toml -j 3 --only drc --seed N --out build/drc_w256/seedN

The sign-off draw is that of w2's ``--record`` run. Every run read the GDS
with SHA-256 ``13a9203e`` and ended ``PASS  drc  3 of 3 items passed``. The
census script counts the windows judged, as for the earlier releases, and
with ``--nets`` the windows that hold wires of the 2,090 nets that reach an
SRAM pin (``build/drc_w256/macro_nets.txt``, every net of the DEF with a
connection to a ``sram_pair`` macro)::

    $PYTHON_EXE scripts/drc_windows.py --config signoff/shama_pfb_1200_w256.toml --nets build/drc_w256/macro_nets.txt \
        --map build/signoff/shama_pfb_1200_w256/drc build/drc_w256/seed2/drc ... build/drc_w256/seed11/drc

Draws
-----

============  =======  ========  ===========  ========  ==============
Run           Seed     Windows   Not drawn    Judged    Stock markers
                                 before       markers   (not judged)
============  =======  ========  ===========  ========  ==============
w2 sign-off   default  76        76           0         27,170
extra         2        76        46           0         27,637
extra         3        76        31           0         27,583
extra         4        76        21           0         26,560
extra         5        76        13           0         26,674
extra         6        76        7            0         27,519
extra         7        76        6            0         26,924
extra         8        76        8            0         27,294
extra         9        76        4            0         26,868
extra         10       76        4            0         27,610
extra         11       76        4            0         27,947
All                                           0         (220 windows)
============  =======  ========  ===========  ========  ==============

The eleven runs judged 220 of the 378 windows, with no judged marker. The 616
windows drawn more than once were all alike in bytes. After the seventh draw
(200 windows) each run added 4 to 8 windows, and the draws stopped at
eleven: 158 windows were never judged.

Pin edges and macro nets
------------------------

The wires of the nets that reach an SRAM pin lie in 102 windows, and 68 of
them were judged; 3,067 of their 23,954 wires lie only in windows not judged.
The pin edges of the four macros stand at x = 19.73, 70.46, 121.20 and
171.94 um, from y = 88.8 to 172.8 um, which is nine rows of windows in the
columns that hold them:

======  ================  ===================  ===============
Macro   Pin edge x (um)   Window column        Judged of nine
======  ================  ===================  ===============
0       19.73             1 (9.9 - 19.9)       9
1       70.46             7 (69.6 - 79.5)      2 (rows 9, 10)
2       121.20            12 (119.2 - 129.2)   7
3       171.94            17 (168.9 - 178.8)   8
======  ================  ===================  ===============

So 26 of the 36 pin-edge windows were judged, at every macro, with no marker.
Column 7 lies almost wholly over macro 1, whose pin edge is 0.86 um inside
it, and the deck drew it rarely; the wires that leave that pin edge run west
in column 6, where all nine windows of the macro row were judged.

Not run: the 158 windows that no draw reached, seven pin-edge windows of
macro 1 (column 7, rows 11 to 17), two of macro 2 (column 12, rows 14 and 16)
and one of macro 3 (column 17, row 10) among them, and a deck run over the
whole die.
