Version 0x03 in metal on release 2.1 (run v1)
=============================================

Run v1 is release 2.2: version 0x03 of the 1.2 GHz grade, made on release
2.1's routed database (run h1, final DEF MD5 ``6d788b1d``) by metal and vias
alone. Version 0x03 adds STATUS bit 17, the input gap flag, and reads 0x03 in
ID bits 15-8 (``doc/interface.rst``, section Versions). The change took 13 of
h1's 924 spare cells. No cell was added, removed, moved or resized, and every
base layer of the GDS equals h1's.

The figures below are from ``make signoff-2.2`` at commit ``8b9f428``, which
built the change in ``build/shama_pfb_1200_eco/`` (final DEF MD5
``a464a408``, GDS MD5 ``5e714131``), and from its sign-off run with the
release bars and the one with ``--record`` that followed it.

Choosing the taps
-----------------

The set term needs ``valid_e7``, ``locked_state`` and ``unlock_delay[6]``,
and all three feed the block control's worst paths. The candidate nets were
timed on h1's final layout at SS before a spare group was chosen (worst setup
slack of any path through the net, func mode):

==========================================  ==========  =====================
Net                                         Slack (ps)  Used
==========================================  ==========  =====================
``locked_state`` QN (``_05990_``)            +43.4       no
``unlock_delay[6]`` QN (``_05924_``)         +110.1      no
``running``, their AND (``_09354_``)         +144.3      yes
``valid_e7`` QN (``_06011_``)                +87.3       yes
``clear_take`` inverted (``net1256``)        +263.1      yes
``write_data[17]`` QN (``_00058_``)          +1,404.3    yes
``write_strobe[2]`` QN (``_00523_``)         +1,276.1    yes
==========================================  ==========  =====================

The +43.4 ps path of the block control runs from ``locked_state`` through its
inverter to ``read_address[4]`` (run h1's record names it the write gate's
enable, which it is not). The release's own ``running`` net already holds
``locked_state & ~unlock_delay[6]``, so one tap on it replaces two and leaves
``locked_state``'s net alone. Group 57, 12 um from the E7 registers, is the
nearest with a NAND2. The clear and read terms sit beside the register file,
90 um away, so they take group 51 and group 50's XOR, and two spare buffers
drive the two long nets between the groups.

The change
----------

``eco/version_03/netlist.tcl`` makes these edits, and
``flow/eco_metal.tcl`` routed them:

=====  ===========  =====================  ======================================
Group  Spare        Cell                   Use
=====  ===========  =====================  ======================================
57     ``flop_0``   SDFHx1, R              the flag, D its next state, in chain 5
57     ``nand2_0``  NAND2x1, L             set term, ``~(~valid_e7 & running)``
57     ``inv_0``    INVx2, L               the flag, true
57     ``nand2_1``  NAND2x1, R             hold term, ``~(flag & ~clear)``
57     ``oai22_0``  OAI22x1, R             next state, ``~reset & (set | hold)``
57     ``buf_0``    BUFx4, L               the flag's QN to group 51
51     ``nor2_0``   NOR2x1, L              ``write_data[17] & write_strobe[2]``
51     ``inv_0``    INVx2, L               ``clear_take``
51     ``nand2_0``  NAND2x1, L             ``~clear``
51     ``buf_0``    BUFx4, L               ``~clear`` to group 57
51     ``nor2_1``   NOR2x1, R              STATUS select and the flag
51     ``xor2_0``   XOR2x1, R              read data bit 17
50     ``xor2_0``   XOR2x1, R              read data bit 8, the ID select
=====  ===========  =====================  ======================================

The stage's log::

    eco metal: every one of 144876 instances kept its master and place after routing
    DRC violations after detailed routing: 0
    rerouted nets: 29, of which 28 changed by the edits and 1 beside them
    changes: 13 spares used, 28 nets changed, 29 nets rerouted

The 28 nets are the 13 new ones, the three tie nets and twelve of h1's nets
that gained or lost a pin. The one beside them is ``_00061_``, a write data
QN net next to group 51. The base-layer comparison found every layer below
M1 equal and M2 to M7 and V1 to V6 changed (M1, M8 and M9 are equal)::

    compare base layers: PASS, 19 base layers equal, 12 of 29 metal and via layers differ (M2 20/0, V1 21/0,
    V2 25/0, M3 30/0, V3 35/0, M4 40/0, V4 45/0, M5 50/0, V5 55/0, M6 60/0, V6 65/0, M7 70/0), 173 s

The flag took over chain 5's hop from ``u_dft8.x0_e7[2]`` through hold buffer
``hold9774`` to ``subcarrier[2].u_subcarrier.pack[3].slot_value[30]``. Chain 5
grew from 499 flops, inverted, to 500, not inverted, and the chain tracer,
the scan report and the shift simulation through all 16 chains passed.

.. figure:: ../doc/images/shama_pfb_1200_eco_spares.png
   :width: 90%

   Run v1: the 13 spares in use (red), the 911 intact ones (orange) and the
   wires of the change's 13 new nets and of the 12 nets of h1 that it tapped
   (blue), drawn by ``make v03-picture``.

Touched paths
-------------

``make v03-paths`` times every endpoint that a tapped net feeds on h1's
layout and on v1's, each mode at SS and FF, in
``build/shama_pfb_1200_eco/touched_paths/touched_paths.txt`` (223 endpoints
through 13 nets). The worst of each net, in ps:

=====================  =========  =========  ========  ========  ================
Net                    Endpoints  func SS    func SS   func FF   func FF
                                  before     after     before    after
=====================  =========  =========  ========  ========  ================
``_06011_``            95         +87.3      +64.5     +24.3     +32.5
``_09354_``            31         +144.3     +132.2    +67.2     +70.6
``net1256``            17         +263.1     +254.2    +99.4     +98.6
``net2817`` (reset)    35         +219.4     +210.5    +126.3    +125.8
``_00058_``            3          +1,404.3   +453.7    +24.2     +32.5
``_00523_``            11         +1,276.1   +416.4    +41.5     +44.9
``_09779_``            18         +826.2     +788.9    +171.5    +175.9
``net1269``            5          +867.2     +782.7    +183.4    +191.4
``_10004_``            1          +397.2     +331.0    +71.1     +88.0
``_09954_``            1          +398.3     +353.6    +80.1     +83.7
``net8879`` (scan)     2          +614.0     +599.1    +21.2     +31.8
``v03_gap_flag_n``     3          new        +452.1    new       +16.0
``net179`` (scan en.)  1          constant   constant  constant  constant
=====================  =========  =========  ========  ========  ================

An after figure below the before figure of a net whose worst endpoint is new
(``_00058_``, ``_00523_``) is the flag's own D path. The tap on ``valid_e7``'s
QN cost its 95 endpoints 22.8 ps, the most of any tap, because the SDFHx1 QN
now drives 12 um more wire. Its worst endpoint, ``read_address[4]``, fell
from +87.3 to +64.5 ps, above the 60 ps control margin. The block control's
worst path, +43.4 ps through ``locked_state``, is not on a tapped net. The
stage table of ``scripts/stage_slack.tcl`` on v1's final layout gives it
+43.3 ps, and the core control +61.6 ps against h1's +62.6 ps. On that
path (``block_count[1]`` to ``block_count[15]``) the output net of
``_23176_`` reads 4.7 fF against 4.5, and the clock arrives 0.3 ps earlier at
both ends. The net is in the first channel, where the change's long wires run,
and no other net of the path reads another load. In shift mode at FF the worst touched endpoint is the new
hop from the flag to the pack slot flop's SI, +16.0 ps, and at SS every
touched endpoint has over 9 ns.

Sign-off
--------

``make signoff-2.2`` with the release bars passed every check but
``record``, which had no row for the new configuration. The run with
``--record`` wrote its figures to ``runs/signoff.csv``. Excerpts of the
first::

    PASS  frozen       6 of 6 items passed, 160 s
    PASS  lvs          7 of 7 items passed, 239 s
    PASS  bench        15 of 15 items passed, 340 s
    PASS  equiv        6 of 6 items passed, 449 s
    PASS  gatesim      24 of 24 items passed, 596 s
    PASS  routing      6 of 6 items passed, 722 s
    PASS  mutants      2 of 2 items passed, 810 s
    PASS  drc          3 of 3 items passed, 817 s
    PASS  goals        9 of 9 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for shama_pfb_1200_eco: run once with --record, and commit it

``frozen`` gave cells added, removed, resized and moved 0 and nets rerouted
29, against the goals of 0 and 35. ``equiv`` paired ``spare_g57_flop_0`` with
the resynthesized register ``u_core_control.input_gap``. The worst paths in
sign-off's words, the same as h1's::

    setup/func/SS   0.006207 ns, branch[7].u_branch/double_select[3].two[2]$_SDFF_PP0_/QN to branch[7].u_branch/sum_q[11]$_SDFF_PP0_/D
    hold/func/FF    0.011964 ns, subcarrier[4].u_subcarrier.pack[1].slot_value[17]$_DFF_P_/QN to u_dft8.x5_e7[18]$_DFF_P_/SI
    setup/shift/SS  4.7535 ns, scan_lockup_0/Q to u_ingest.frame_data[104]$_DFF_P_/SI
    hold/shift/FF   0.011964 ns, subcarrier[4].u_subcarrier.pack[1].slot_value[17]$_DFF_P_/QN to u_dft8.x5_e7[18]$_DFF_P_/SI

Beside h1
---------

=============================  ===================  ===================
Figure                         h1 (release 2.1)     v1 (release 2.2)
=============================  ===================  ===================
Setup at SS, func              +6.2 ps              +6.2 ps
Hold at FF, func and shift     +12.0 ps             +12.0 ps
core_clk insertion at SS       287.0 ps, skew 53.2  286.9 ps, skew 53.1
core_clk insertion at TT, FF   210.1, 168.7 ps      209.9, 168.5 ps
cfg_clk insertion at SS        278.3 ps, skew 17.3  278.3 ps, skew 17.3
Vt census, 52,165 cells        R 73.6%, L 24.2%,    the same
                               SL 2.2%
Power, workload at TT          75.998 mW            75.998 mW
Static IR drop                 1.31% (9.2 mV)       1.31% (9.2 mV)
Timed endpoints                35,641               35,645
Wire length                    378,020 um           378,363 um
Spares intact                  924                  911
=============================  ===================  ===================

The clock figures are the own clock report's on the routed layout, and the
rest sign-off's. The power is an estimate, since the SRAMs' power is
assumed. The workload holds no empty slot while locked, so the flag's logic
hardly switches and the power moved by 0.0002 mW.

The spare census of v1 lists the 13 spares in use and counts what is left:
131 flops, 129 NAND2, 130 NOR2, 130 inverters, 130 buffers, 66 AOI22, 65
OAI22 and 64 XOR2. With the used spares out, 1,184 of the 51,241 logic cells
stand more than 20 um from an intact spare of some kind (38.3 um at most,
beside group 57), which the census reports and does not judge.

What was not done
-----------------

- The change used three groups. The plan's metal-only scope is about 20
  gates and two flops at one place, and the flag's set and clear terms are
  90 um apart in the layout, so two long nets join groups 57 and 51.
- No capture-mode or ATPG check covers the flag, and the shift simulation
  runs without timing.
- The rehearsal's changed-paths timing and its sign-off were not rerun on
  this commit. The stage that both changes use was run again for the
  rehearsal (``make grade-rehearsal``), and it routed the same two inverters
  with 4 nets rerouted.
