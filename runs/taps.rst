Taps per branch
===============

The trial synthesized the full design at TAPS 3, 4 and 5 and placed it at 4
and 5, to set TAPS from the cell count and the Vt census together. Every
figure below comes from ``make synth`` and ``make place`` on the RTL of the
commit that adds this record, at 909 ps, SS, with scan flops after the swap
and ideal clocks.

Synthesis
---------

The synthesis maps the branch filters with SLVT logic and the rest with RVT
and LVT, as the plan asks.

=====  ======  =====  ================  ==========================  ==============
TAPS   Cells   Flops  Cell area (um2)   SLVT / LVT / RVT            core_clk data
=====  ======  =====  ================  ==========================  ==============
3      31,780  7,324  4,741             40.5 / 4.4 / 55.0 %         -54 ps
4      37,259  7,676  5,472             47.8 / 4.1 / 48.2 %         -54 ps
5      42,571  7,988  6,163             53.0 / 3.4 / 43.6 %         -55 ps
=====  ======  =====  ================  ==========================  ==============

The design is smaller than the plan's estimate of 52,000 cells at TAPS 4. The
flop count (7,676) is close to the plan's 8,000, but the E2 cones are about
4,450 cells a tap and everything else only about 19,000 cells, against the
plan's 36,000. The worst synthesis path at every TAPS is the same DFT E6
twiddle product, not the branch, so TAPS does not move the period.

With the E2 cones in SLVT, the census at synthesis is over the 35% cap at
every TAPS, and the cones alone are 32.8%, 40.1% and 45.4% of the cells. The
plan's estimate of 25 to 31% assumed the larger design around them.

Placement
---------

The placer's repair and legalization resize cells between flavours by slack,
and after them most of the E2 logic is no longer SLVT.

=====  ==========  =====================  =====================  =========
TAPS   Placed      Vt census R / L / SL   setup WNS at SS        hold at FF
=====  ==========  =====================  =====================  =========
4      about 40k   66.3 / 28.8 / 4.9 %    +4.4 ps                -10.8 ps
5      45,256      62.5 / 33.3 / 4.2 %    -1.4 ps (1 endpoint)   -10.9 ps
=====  ==========  =====================  =====================  =========

Placed cells count every standard cell but taps, end caps, fill and decap.
The hold misses are the SRAM inputs' 50 ps hold and the input ports before
the clock tree, which the next stage repairs.

Decision
--------

TAPS is set to 5. It gives the placed count nearest the specification's
52,000 (45,256 before the clock tree and hold repair), and the census after
placement holds both the SLVT cap and the RVT floor with wide margin (4.2%
SLVT, 62.5% RVT). Setup at TAPS 5 is within 2 ps of the period at placement,
inside the 45 ps allowed at this stage.

The E2 cone closes without SLVT because its RTL structure (Booth-recoded
coefficient copies, one 4:2 compressor tree a branch, the final addition in a
stage of its own) leaves it well inside the period: a branch alone met 650 ps
with LVT logic in synthesis. The finding of the plan review that E2 cannot
close at LVT was made for a tree of 3:2 counters and does not hold for this
structure. The synthesis still maps the branches with SLVT first, so the
placer starts from the fast cells and gives them up where slack allows.

Not yet measured: the census after the clock tree, hold repair and routing,
which add buffers, and the scripted Vt recovery after routing.
