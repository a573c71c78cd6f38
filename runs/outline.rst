Outline at 1.2:1
================

Run r2 signed off on a die of 207.36 by 174.96 um, 1.185:1, with equal core
margins of 2.16 um. The specification fixes the outline, which is the die, at
1.2:1. Only the core has to lie on the placement grid (rows of 0.27 um, sites
of 0.054 um, tracks of 0.036 and 0.048 um, all whole steps of 2.16 um from the
die origin), so the die could be 1.2:1 with margins that differ by side.

Change
------

``flow/floorplan.tcl`` keeps the core of the freeze and its west and south
margins of 2.16 um, and sizes the die from it: the height is the smallest
whole number of rows that leaves at least 1.08 um above the core and lets 1.2
times it leave at least 1.08 um east of the core, and the width is exactly 1.2
times the height, which falls on the site grid. The netlist, the core, the
macro row and the pin order did not change.

=====================  ======================  ======================
Figure                 r2 (commit 52b4f86)     r3
=====================  ======================  ======================
Die                    207.36 x 174.96 um      208.656 x 173.88 um
Die ratio              1.185:1                 1.2000:1
Die area               36,280 um2              36,281 um2
Core                   203.04 x 170.64 um      203.04 x 170.64 um
Margins W / S / E / N  2.16 on every side      2.16 / 2.16 / 3.456 /
                                               1.08 um
Starting utilization   51.93%                  51.93%
=====================  ======================  ======================

The floorplan check (``make check-floorplan``) now holds the die ratio to
1.2:1 within 0.1% and the starting utilization to 52% within 0.5 points, and
a planted die of 1.185:1 fails its outline item::

    pass  outline: die 208.656 x 173.880 um, 1.2000:1 (plan 1.2:1 within 0.1%), core 203.04 x 170.64 um at 1.190:1
    pass  utilization: 51.93% (plan 52% within 0.5 point): 42614 cells of 6757.3 um2 with scan flops, 8 macros of 11235.8 um2, core 34646.7 um2
    check floorplan: fault outline fails outline, pins, as it must

The sign-off command holds the die area between 35,900 and 36,600 um2, the
specification's window for 51.5% to 52.5% starting utilization. The north
margin of 1.08 um lies over the macro row, whose top is flush with the core,
and the global route of r3 ended without overflow, as r2's did.
