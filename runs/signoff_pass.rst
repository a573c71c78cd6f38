Passing sign-off
================

Run ``r2`` is the first whole sign-off run that passed. It rebuilt the block
from the synthesized netlist with the fixes that run ``r1`` called for and
the Vt recovery stage, on commit ``52b4f86``, by ``make signoff
SIGNOFF_OPTIONS=--record``. The command ended::

    PASS  drc          3 of 3 items passed, 796 s
            note: the deck ran on 76 of the die's 378 windows; --seed draws others
            note: 27654 markers lie in 14 rules that stock blocks break too, and are not judged
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS shama_pfb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and every one of the project's own checks after it passed (``signoff: 0 of
7 failed``). ``runs/signoff_r2_excerpt.rst`` has every verdict line. A repeat
``make signoff`` on the same layout, without ``--record``, compared the
figures with runs/signoff.csv and passed every check, the record included::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS shama_pfb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Changes since r1
----------------

Grid. The M5 to M8 via stacks take at most 8 rows of cuts, which keeps their
M6 pads at 0.600 um, under the 640 nm that M6 allows, and gives the V7 cuts
their enclosure. Fewer cuts raised the drop to 2.2%, so M8 runs at half the
pitch (10.8 um) and half the width (0.8 um), which doubles the stacks for the
same metal.

Floorplan. The backs of the mirrored SRAM pairs stand at least the widest
obstruction spacing of the macro's LEF apart (0.088 um on the track grid, was
0.040 um), so the router leaves no marker there.

Hold. The tree stage repairs hold with 15 ps of margin and the route stage
with 22 ps, and the route stage adds 6 ps of hold uncertainty at the SRAM
clock pins, because the sign-off extraction put one SRAM's clock about 8 ps
later than the flow's own. Port buffers now go in at placement.

Vt. The new stage after routing moves SLVT cells to LVT and LVT cells to RVT
where setup at SS keeps 16 ps and hold keeps its slack.

Before and after
----------------

==============================  ==============  ==============
Figure                          r1              r2
==============================  ==============  ==============
Verdict                         FAIL            PASS
DRC markers judged              131             0
Router markers (flow)           3               0
Setup slack, SS                 +39.6 ps        +18.2 ps
Hold slack, FF                  +7.1 ps         +15.2 ps
Static IR drop                  1.74%           1.20%
Placed cells                    49,841          52,148
Vt census R / L / SL            58.7/28.7/12.6  78.0/20.6/1.3
Leakage, TT, SRAMs included     1.105 mW        1.053 mW
core_clk insertion, skew, SS    276.6, 52.2 ps  271.1, 42.7 ps
cfg_clk insertion, skew, SS     269.3, 16.7 ps  268.7, 14.5 ps
Power, workload                 69.3 mW         69.2 mW
==============================  ==============  ==============

Setup went down by the Vt recovery, which spends slack above its 16 ps margin
on leakage. The insertion and skew rows are the project's clock report on the
routed block with its extracted parasitics. Leakage is the sign-off
command's, at its power corner (TT), where the SRAMs hold most of it.

What the run does not show
--------------------------

- The DRC deck ran on 76 of the 378 windows of the die. The grid fix was also
  checked on a second draw of windows in a scratch run, with no judged
  marker, but most of the die has not been through the deck.
- The SRAMs have typical-only timing views and no layout, so their paths are
  estimates, and power and IR drop rest on the assumed 2.5 mW a SRAM.
- Hold at FF keeps 15.2 ps. The flow has no hold repair after detailed
  routing on extracted wires, and the SRAM uncertainty only covers a gap
  between the two extractions whose cause is not found.
- The IR drop is fed over the block's M9 pins, as the block is delivered; the
  top level's bumps and its own drop are not in it.
