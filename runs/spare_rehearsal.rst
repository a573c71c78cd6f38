Rehearsal of a metal-only change
================================

Release 2.1, the 1.2 GHz grade, carries 66 spare groups so that a fix after
its base layers are frozen can be made in metal and vias alone. This
rehearsal puts two spare inverters of one group into a register-file net of
the grade's routed and signed-off candidate layout
(``build/shama_pfb_1200/6_final.odb``, whose DEF has the SHA-256
``677b0470...``), routes the change with the metal-only
ECO stage and signs off the checks that such a change can break. The function
does not change, so a pass shows that the stage, the spares and the sign-off
configuration work together before a real fix needs them. The rehearsal is
not a release, and its layout is never handed off.

The runs were made at commit ``8c0e450`` with the working tree uncommitted:
the stage's files were new, and the tree held other uncommitted edits, among
them ``tools/layout_hooks.tcl``, which every layout script sources (it added
a procedure that the stage does not call).

Running it
----------

The stage reads the grade's final layout as it stands, so you build that
first with ``make grade-6_final.gds``. The rehearsal then goes into
``build/shama_pfb_1200_rehearsal/`` and its sign-off into
``build/signoff/shama_pfb_1200_rehearsal/``, and neither writes into the
grade's own folders:

.. code-block:: text

   make grade-rehearsal PNR_THREADS=4
   make grade-rehearsal-signoff PNR_THREADS=4 SIGNOFF_THREADS=4
   make grade-rehearsal-fault PNR_THREADS=4

=============================  ===============================================
Target                         What it does
=============================  ===============================================
``grade-rehearsal``            ``flow/eco_metal.tcl`` with the edit file
                               ``eco/spare_rehearsal.tcl``, then the netlist,
                               the extraction, the routed timing of each mode
                               at SS and FF, the timing of the changed paths
                               on the grade's layout and on the rehearsal's
                               (``changed_paths.txt``), and the GDS
``grade-rehearsal-signoff``    sign-off of ``signoff/shama_pfb_1200_rehearsal.toml``
                               with ``--only frozen,equiv,routing,timing``
``grade-rehearsal-fault``      three planted edit files that the stage must
                               refuse, below
=============================  ===============================================

The sign-off configuration is the grade's, with its files pointing at the
rehearsal's layout and a ``[frozen]`` table that starts from the grade's
final DEF and keeps ``base_layers``, ``ports``, ``pins``, ``pin_order`` and
``outline``. ``base_layers`` holds every cell, spares and fill included, to
its master and place.

The ECO stage
-------------

``flow/eco_metal.tcl`` reads a routed database (``INPUT_DB``), starts an
incremental global route, sources the edit file (``EDITS``), destroys the
wires of every net whose pins changed, ends the incremental global route and
runs the detailed router on M2 to M7, with the layer settings of the
release's ECO stage. It stops on any router marker or wiring fault. It
compares every instance with the input after the edits and again after
routing, and fails if one was added, removed, moved, resized or given
another master. It also fails on a changed net without exactly one driver
and a load. It writes ``OUTPUT_DB``, its DEF and a list of the changes.

The edit file calls four procedures of the stage:

==============================================  ================================
Procedure                                       What it does
==============================================  ================================
``take_spare KIND X Y``                         the unused spare of a kind
                                                (``inv``, or ``inv_1`` for one
                                                member) nearest a point in um,
                                                by Manhattan distance
``connect_spare_input SPARE PIN NET``           moves a spare's input from its
                                                group's tie net to a net
``connect_spare_output SPARE NET``              connects a spare's output to a
                                                new net
``move_load CELL PIN NET``                      moves a load's pin to another
                                                net
==============================================  ================================

A spare is unused while every input but a flop's clock is on its tie net and
its output has no net. Spares and tie nets are dont_touch, which the database
enforces on every connection, so each procedure lifts it for the pin that it
moves and sets it again.

The change
----------

``u_regs.write_performed`` drives net ``_06020_`` from its QN, with four
loads in the first macro channel. The AND2 load ``_22090_/A`` was moved
behind the two inverters of group 53, the group nearest it:

====================================  =========================================
Item                                  Value
====================================  =========================================
Net                                   ``_06020_``, from
                                      ``u_regs.write_performed$_DFF_P_/QN``
Load moved                            ``_22090_/A`` (AND2x2, RVT) at
                                      (23.54, 163.49) um
Group                                 53, centred at (27.78, 162.68) um, 5.05 um
                                      from the load
Loads of the net from group 53        4.64 to 6.24 um
Spares used                           ``spare_g53_inv_0`` (INVx2, LVT) at
                                      (27.05, 163.49) um, 3.51 um from the load,
                                      and ``spare_g53_inv_1`` (INVx2, RVT)
New nets                              ``rehearsal_net_0`` (inv_0 to inv_1) and
                                      ``rehearsal_net_1`` (inv_1 to the load)
Nets changed                          4: ``_06020_``, the two new nets and
                                      ``spare_g53_tie_net``
====================================  =========================================

From the stage's log::

   edit: spare_g53_inv_0/A from spare_g53_tie_net to _06020_
   edit: spare_g53_inv_0/Y drives new net rehearsal_net_0
   edit: spare_g53_inv_1/A from spare_g53_tie_net to rehearsal_net_0
   edit: spare_g53_inv_1/Y drives new net rehearsal_net_1
   edit: _22090_/A from _06020_ to rehearsal_net_1
   eco metal: every one of 144876 instances kept its master and place after the edits
   nets to route: 4 (_06020_, rehearsal_net_0, rehearsal_net_1, spare_g53_tie_net)
   DRC violations after detailed routing: 0
   antenna violations after detailed routing: 0
   wiring faults: 0
   eco metal: every one of 144876 instances kept its master and place after routing
   rerouted nets: 4, of which 4 changed by the edits and 0 beside them

The router found one marker on M2 in its first pass and none after its
second. The stage took about 3 s, of which 1.3 s was the detailed route, and
``make grade-rehearsal`` took 76 s on 4 threads. The stage counts a net as
rerouted when its wire's length or entry count differs from the input's, and
sign-off's figure agrees: ``nets_rerouted`` 4.

Timing of the changed paths
---------------------------

The flow's figures are its worst path through each pin on OpenRCX's
extraction, one mode and corner a session (``paths_before_*`` on the grade's
layout and ``paths_after_*`` on the rehearsal's). Sign-off reports the worst
path of each endpoint, so for an endpoint that another register reaches
later its figure is not that of the changed path. All slacks are in ps, in
func mode:

======================================================  =====  ========  ========  ========  ========
Path from ``u_regs.write_performed`` QN                 Check  Flow      Flow      Sign-off  Sign-off
                                                               before    after     before    after
======================================================  =====  ========  ========  ========  ========
through ``_22090_/A`` to ``u_regs.u_control_gate`` ENA  setup  +979.5    +951.5    +939.6    +939.6
through ``_22090_/A`` to ``u_regs.apply_request`` D     hold   +161.5    +171.8    +81.6     +81.6
to ``u_regs.write_data[14]`` SI                         hold   +27.9     +33.2     +27.9     +33.2
to ``u_regs.write_data[14]`` SI                         setup  --        --        +1478.6   +1464.0
to ``u_regs.response_valid`` D                          hold   --        --        +52.7     +57.1
======================================================  =====  ========  ========  ========  ========

Setup is at SS and hold at FF. On the first two rows sign-off's figure is that
of the endpoint's worst path, which starts at ``u_regs.address_held`` (setup)
and ``u_regs.write_apply`` (hold), and the changed path stands behind it.

The pair cost the path 28.0 ps at SS: 13.7 ps for inv_0 (LVT), 13.8 ps for
inv_1 (RVT) and the rest in the longer wire. The register-file path runs on
cfg_clk at 1,666 ps, so the change spent under 3% of its slack. The other
loads of ``_06020_`` now share it with the wire to the group, which slows its
edge: their hold rose by 4.4 and 5.3 ps, and setup to ``write_data[14]`` fell
by 14.6 ps. Shift mode moved by the same amounts (+9313.5 to +9285.5 ps at
SS, +161.5 to +171.8 ps at FF). The block's worst slack did not move: the
flow's routed timing gives core_clk +6.1 ps at SS and +12.0 ps at FF before
and after, and sign-off gives ``setup_slack_ns=0.006207
hold_slack_ns=0.011964`` on both layouts.

Sign-off
--------

The rehearsal's run (``build/signoff/shama_pfb_1200_rehearsal.log``), with
``-j 4``, took 557 s beside the grade's own whole run, which ended in
``SIGNOFF PASS shama_pfb_1200`` on the same start DEF::

   PASS  frozen       5 of 5 items passed, 110 s
   PASS  equiv        6 of 6 items passed, 175 s
   PASS  electrical   13 of 13 items passed, 281 s
   PASS  parasitics   3 of 3 items passed, 281 s
   PASS  corners      11 of 11 items passed, 282 s
   PASS  slack        42 of 42 items passed, 283 s
   PASS  routing      6 of 6 items passed, 372 s
   PASS  exceptions   3 of 3 items passed, 556 s
   PASS  constrained  19 of 19 items passed, 556 s
   PASS  clocks       13 of 13 items passed, 556 s
   PASS  sdc          20 of 20 items passed, 557 s
   SIGNOFF PARTIAL shama_pfb_1200_rehearsal (not signed off): 11 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, rtl, structure, crossings, placement, macros, grid, antenna, power, ir, drc, lvs, rebuilt, levels, goals, faults, record

From its report, ``frozen`` found 0 changes in each of base_layers, ports,
pins, pin_order and outline, with cells added, removed, resized and moved all
0. ``equiv`` proved 7999 of 7999 registers' next states and 570 of 570
outputs equal to the synthesized netlist. ``routing`` found 0 of 55027 signal
nets open, 0 shorts and 0 rule violations.

The stage was edited after this run, so that it puts a spare's dont_touch
back as it found it. The DEF that it writes now is the one that sign-off
read, byte for byte (SHA-256 ``bab94c39...``, as in the run's
``report.json``).

Sign-off after the stage gained ``use_spare``
---------------------------------------------

Release 2.2 gave the ECO stage ``use_spare`` (commit ``45d1b20``), after the
run above. ``make grade-rehearsal-signoff SIGNOFF_THREADS=4`` ran again at
commit ``1706674``, on h1's final DEF (SHA-256 ``677b0470``). The stage
wrote the same DEF as before, byte for byte (SHA-256 ``bab94c39``), and the
sign-off run passed the same 11 checks in 436 s::

   PASS  frozen       5 of 5 items passed, 76 s
   PASS  equiv        6 of 6 items passed, 144 s
   PASS  slack        42 of 42 items passed, 218 s
   PASS  routing      6 of 6 items passed, 297 s
   SIGNOFF PARTIAL shama_pfb_1200_rehearsal (not signed off): 11 passed; not run: lock, design, bench, ...

``frozen`` found 0 changes in base_layers, ports, pins, pin_order and
outline, ``nets_rerouted`` was 4, and the worst slacks were h1's
(``setup_slack_ns=0.006207 hold_slack_ns=0.011964``). The configuration
stays, since it still passes.

Changes that are not metal-only
-------------------------------

``make grade-rehearsal-fault`` runs the stage on three planted edit files
(``tests/cases/metal_faults.tcl``), each of which makes the rehearsal's change
first. The stage must stop with its own message before it routes, and must
write no database::

   rehearsal: fault resize fails with "1 cells changed after the edits, not a metal-only change: _22090_ resized from AND2x2_ASAP7_75t_R to AND2x4_ASAP7_75t_R", as it must
   rehearsal: fault move fails with "1 cells changed after the edits, not a metal-only change: _22090_ moved from (23.382, 163.350) MX to (23.436, 163.350) MX", as it must
   rehearsal: fault open_output fails with "1 nets without one driver and a load after the edits: rehearsal_net_open (1 drivers, 0 loads)", as it must

What was not run
----------------

Sign-off ran only the frozen, equivalence, routing and timing checks. DRC and
LVS of the rehearsal's GDS, the gate-level simulations, the RTL check,
structure, crossings, placement, power and IR drop were not run, and neither
was a whole run with the release bars. The netlist simulations of the
project's own checks (scan shift, reset from an unknown state) were not run
on the rehearsal's netlist. The change leaves the scan chains as they were,
since the spares are off them. No spare flop was used, so a flop put on a
scan chain was not tried. The check of the cells after routing passed
but was never seen to fail, since the planted faults stop before the route.
The router's stop with DRT-1231 that the sign-off command's closing notes
describe (asap7, at 20,000 cells and more), a pin without an access point on
a net that the change did not touch, did not occur, and the stage has no
retry for it.
