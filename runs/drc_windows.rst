DRC window draws on r3
======================

The sign-off command's DRC deck judges a sample of the die's 10 um windows:
76 of the 378 of r3's die each run. To see more of the die, the drc check was
run four more times on the same final GDS of run r3 (commit ``a0b10a8``),
each with another draw of windows and a folder of its own, four at a time
with three cores each::

    signoff run signoff/shama_pfb.toml -j 3 --only drc --seed N --out build/signoff_drc_seedN

``scripts/drc_windows.py`` places each window's GDS on the die's grid of
windows and counts the distinct ones over the runs. The windows of one draw
were all distinct, and the draws overlap far more than random draws would,
so the five runs together judged 184 of the 378 windows:

============  =======  ========  =============  ===========  ==============
Run           Seed     Windows   Not drawn      Judged       Stock markers
                                 before         markers      (not judged)
============  =======  ========  =============  ===========  ==============
r3 sign-off   default  76        76             0            27,080
extra         2        76        47             0            26,793
extra         3        76        32             0            26,354
extra         4        76        19             0            26,416
extra         5        76        10             0            26,047
All                                             0            (184 windows)
============  =======  ========  =============  ===========  ==============

Each run ended ``PASS  drc  3 of 3 items passed``. No judged marker was
found, so there was nothing to fix. The stock markers fall in the same 14
rules in every draw, the rules that the kit's stock blocks break as well
(most of them V4.M5.AUX.2, V5.M6.AUX.2, V2.M3.AUX.2, M1.S.2 and LIG.S.4-5).

What is not covered: 194 of the 378 windows, about half of the die, have not
been through the deck on this layout. The SRAMs are black boxes without
layout in every window.
