Hold on the final wires
=======================

Run r2 met hold at FF by margins alone: 22 ps of hold repair on global
routes, and 6 ps of extra hold uncertainty on the eight SRAM clock pins,
because sign-off's extraction read one SRAM input's hold 8 ps worse than the
flow's own. There was no repair on extracted, detail-routed wires. This
record gives the cause of that gap and the ECO stage that replaced both
margins, as built for run r3 (commit ``a0b10a8``).

Cause
-----

The two parasitic sets of run r2's final layout were compared net by net:
the flow's ``6_final.spef``, written by the router's own extraction, and
sign-off's ``parasitics/SS.spef``, written by OpenROAD's extractor (OpenRCX)
from the same DEF with the platform's rules. Both use the same rules file.

=====================================  ==============  ==============  ========
Figure (r2 final layout)               Router          OpenRCX         Change
=====================================  ==============  ==============  ========
Net capacitance, all 55,776 nets       56.23 pF        51.83 pF        -7.8%
Net capacitance, 567 clock nets        2.229 pF        2.052 pF        -8.0%
Trunk ``clknet_0_core_clk``            20.43 fF        21.67 fF        +6.0%
Trunk ``clknet_2_0_0_core_clk``        21.72 fF        23.09 fF        +6.3%
Trunk ``clknet_leaf_0_core_clk``       19.30 fF        21.00 fF        +8.8%
Gated leaf ``clknet_leaf_0__07403_``   8.72 fF         6.93 fF         -20%
Sum of resistor values                 15.41 Mohm      15.68 Mohm      +1.7%
=====================================  ==============  ==============  ========

OpenRCX without the via resistances that sign-off gives the cut layers read
8.49 Mohm, so the vias are about half of the resistance, and the router's
extraction reads about as much with or without them set on the cut layers.
Resistance therefore agrees within 2%, and the gap is in the capacitance:
OpenRCX reads less on ordinary nets and more on the trunk nets, which carry
the double-width, double-spacing rule of the clock trunk.

With each SPEF read into OpenROAD's timer on the sign-off run's database, at
FF in func, the SRAM clock pins arrive later on OpenRCX's wires:

=================  ==================  ==================  =========
SRAM               Router (late, ps)   OpenRCX (late, ps)  Later by
=================  ==================  ==================  =========
subcarrier 0       149.2               152.3               3.1
subcarrier 1       141.8               145.4               3.6
subcarrier 2       142.2               145.5               3.3
subcarrier 3       145.6               150.7               5.1
subcarrier 4       138.4               142.6               4.2
subcarrier 5       158.6               167.0               8.4
subcarrier 6       143.0               148.3               5.3
subcarrier 7       146.0               148.7               2.7
=================  ==================  ==================  =========

The SRAM leaf buffers hang off the trunk nets high in the tree, where OpenRCX
reads more load, while most flops sit behind gated leaves, where it reads
less. A later SRAM clock is a later hold capture, so the SRAM inputs lost
about 6 ps of hold against the flops (23.5 to 17.6 ps in that session). That
session timed the sign-off run's exported database, whose names did not match
about 2,000 data-cell entries of either SPEF. Those cells were timed without
wires in both readings, so the session's overall slack means nothing, but the
clock nets matched.

Fix
---

- The routed block (``5_route.def``) and the final layout (``6_final.def``)
  are extracted by OpenRCX with the platform's rules and via resistances
  (``flow/extract.tcl``), the same extraction as sign-off's.
- The Vt recovery reads the routed block's SPEF instead of extracting in the
  router. A swap changes no wire, so the SPEF holds for the whole stage.
- A new stage, ``flow/eco.tcl`` (``make eco``), times the Vt database on
  that SPEF at SS and FF in func and shift, repairs setup under 0 ps and hold
  under 6 ps, legalizes, routes the change and stops on any marker. The
  final database is then extracted and timed one mode and corner a session.
- The SRAM hold uncertainty is gone, and every margin carries its cause:

====================  =======  =======  ==========================================
Margin                r2       r3       Cause
====================  =======  =======  ==========================================
Route hold            22 ps    13 ps    the ECO's 6 ps plus the 5 to 7 ps by
                                        which global routes read hold better
                                        than the extracted wires
SRAM hold extra       6 ps     none     the other extraction, now not used
ECO hold              --       6 ps     kept for flat timing at the top, not
                                        run here; the upper end of the 4 to 6
                                        ps that the sign-off command's closing
                                        notes report for another design
Vt setup              16 ps    6 ps     1 ps for the fill and 5 ps for the top
                                        level; r2's 15 ps guard was against the
                                        other extraction
====================  =======  =======  ==========================================

ECO before and after
--------------------

The timing before the ECO is that of ``5_vt.odb`` on ``5_route.spef``, and
after it that of ``6_final.odb`` on ``6_final.spef``, each mode and corner in
a session of its own (``before_eco_*.rpt`` and ``routed_timing_*.rpt``):

=========================  ==========  ==========
Scene (r3)                 Before ECO  After ECO
=========================  ==========  ==========
func setup at SS           +6.0 ps     +6.0 ps
func hold at FF            +9.1 ps     +9.1 ps
shift setup at SS          +835.1 ps   +835.1 ps
shift hold at FF           +9.1 ps     +9.1 ps
Cells added                            0
=========================  ==========  ==========

No end was under the 6 ps margin, so the stage added no cell in r3. To see
it act, it was run by hand on the same ``5_vt.odb`` with higher margins, and
the result extracted and timed as above:

==============  =============  =====================  =================
Hold margin     Cells added    Hold at FF, session    Hold at FF,
                                (estimated changes)    extracted
==============  =============  =====================  =================
12 ps           6              +12.1 ps               +12.1 ps
16 ps           380            +16.1 ps               +16.1 ps
==============  =============  =====================  =================

Setup at SS stayed at +6.0 ps in both, and both routed with no marker. The
router's hold repair would otherwise pad ends that meet hold narrowly: with
margin 6 and that padding it added 880 buffers and read 13.8 ps, with no end
under the margin, so the stage repairs only the ends that miss it.

Sign-off read the same hold as the flow in run r3 (``runs/signoff_r3.rst``).
