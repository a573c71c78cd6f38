DRC window draws on release 5.0
===============================

Release 5.0 is run l5, the power-recovery respin in release 2.1's die
(``lp_1200.rst``). The sign-off command's DRC deck judges 76 of the die's 378
windows of about 10 um each run. To judge more of the layout, and the windows
that hold the SRAM gates, their leaf buffers and the wires between them and
the macros above all, the drc check ran eight more times on l5's GDS with
seeds 2 to 9, two runs at a time with three cores each (757 to 799 s a run)::

    signoff run signoff/shama_pfb_1200_lp.toml -j 3 --only drc --seed N --out build/drc_lp/seedN

The sign-off draw is that of l5's ``--record`` run. Every run read the GDS
with SHA-256 ``01c1b095`` and ended ``PASS  drc  3 of 3 items passed``. The
census script counts the windows judged, as for the earlier releases. With
``--nets`` it counts the windows that hold wires of the 16 nets between the
gates and the macros' clock pins (each gate's output and each leaf buffer's
output, ``build/drc_lp/gated_nets.txt``), and with ``--prefix
sram_clock_leaf_`` the windows that hold the leaf buffers::

    $PYTHON_EXE scripts/drc_windows.py --config signoff/shama_pfb_1200_lp.toml --nets build/drc_lp/gated_nets.txt \
        build/signoff/shama_pfb_1200_lp/drc build/drc_lp/seed2/drc ... build/drc_lp/seed9/drc

Draws
-----

============  =======  ========  ===========  ========  ==============
Run           Seed     Windows   Not drawn    Judged    Stock markers
                                 before       markers   (not judged)
============  =======  ========  ===========  ========  ==============
l5 sign-off   default  76        76           0         28,773
extra         2        76        47           0         27,633
extra         3        76        31           0         27,480
extra         4        76        21           0         26,229
extra         5        76        13           0         27,047
extra         6        76        11           0         27,282
extra         7        76        7            0         26,749
extra         8        76        9            0         27,435
extra         9        76        3            0         27,231
All                                           0         (218 windows)
============  =======  ========  ===========  ========  ==============

The nine runs judged 218 of the 378 windows, with no judged marker. The 466
windows drawn more than once were all alike in bytes. The last draw added 3
windows, and the draws stopped at nine: 160 windows were never judged.

Gates and leaf buffers
----------------------

Each gate and its leaf buffer stand beside their macro's clock pin at the
top of the pin edge, in row 17 of the windows (y = 164.2 to 173.9 um). The
105 wires of the 16 nets lie in 9 windows, and 7 of them were judged:

=======  ================  =====  ===========  ==========  ================
Column   x (um)            Wires  Leaf buffer  Subcarrier  Judged, first by
=======  ================  =====  ===========  ==========  ================
1        9.9 to 19.9       1      --           --          not judged
2        19.9 to 29.8      13     1            0           sign-off draw
3        29.8 to 39.7      13     1            1           seed 6
7        69.6 to 79.5      14     1            2           seed 2
8        79.5 to 89.4      13     1            3           sign-off draw
12       119.2 to 129.2    13     1            4           seed 3
13       129.2 to 139.1    13     1            5           seed 7
17       168.9 to 178.8    13     1            6           not judged
18       178.8 to 188.8    13     1            7           seed 7
=======  ================  =====  ===========  ==========  ================

Seven of the eight leaf buffers were judged. The window of column 17, which
holds subcarrier 6's gate, leaf buffer and 13 wires, was never drawn, and 13
of the 105 wires lie only in windows not judged.
