Hand-off timing views against sign-off
======================================

The per-arc check of the hand-off compares every table of each Liberty view
with a reference that OpenSTA times from the routed layout, its SPEF and the
mode's constraints as sign-off does (``scripts/arc_reference.tcl``), allowing
1 ps, the table's interpolation error and 5% on a transition. In the release
runs it failed 4 to 7 of the 5,466 tables of every view of release 1.0, all
on AXI4-Lite ports (``release_2.0.rst``, section Hand-off). This record finds
the cause of each miss and mends the session that writes the views. The
study ran on release 1.0's and 1.1's final layouts in ``build/views_study/``,
and the views were then issued again into each release's own hand-off
folder, all with the hand-off scripts as commit ``7946aa9`` holds them, the
two changes below included.

Misses of release 1.0
---------------------

Each row gives the view's figure and the reference's, in ps, at the port's
slew and load as the check reads them. In every row both sides end at the
same pin and check, captured or launched by the same clock edge: cfg_clk
rising in func mode, scan_clk rising in shift mode. The pins are in
``u_regs``, and a clock row is the clock-to-output delay, launched at the
register named.

==============================  =================  ================  ================  ================  =====
Port and table (func)           Endpoint           SS view / ref     TT view / ref     FF view / ref     Cause
==============================  =================  ================  ================  ================  =====
``s_axi_bready`` hold, fall     write_performed D  146.03 / 132.99   114.00 / 104.68   97.79 / 90.86     A
``s_axi_bready`` hold, rise     write_performed D  165.18 / 156.39   128.87 / 122.10   107.42 / 102.65   A
``s_axi_bready`` setup, fall    write_performed D  7.62 / 0.08       -12.73 / -17.62   -19.31 / -22.85   A
``s_axi_bready`` setup, rise    write_performed D  20.97 / 14.28     -5.64 / -9.80     -14.01 / -17.07   A
``s_axi_rready`` setup, fall    read_held D        0.95 / -4.71      -17.22 / -20.82   -22.10 / -24.66   A
``s_axi_rready`` setup, rise    read_held D        8.83 / 3.37       -13.14 / -16.52   -20.01 / -22.42   A
``s_axi_rready`` hold, rise     read_valid D       142.24 / 137.21   113.88 / 111.17   97.03 / 95.46     A
==============================  =================  ================  ================  ================  =====

==============================  =================  ================  ================  ================  =====
Port and table (shift)          Endpoint           SS view / ref     TT view / ref     FF view / ref     Cause
==============================  =================  ================  ================  ================  =====
``s_axi_bready`` setup, fall    write_performed D  6.55 / 0.08       -13.46 / -17.62   -19.87 / -22.85   A
``s_axi_arready`` clock, rise   read_held QN       500.14 / 504.60   349.00 / 351.74   263.44 / 265.37   B
``s_axi_arready`` clock, fall   read_held QN       502.81 / 506.20   351.50 / 353.23   within            B
``s_axi_awready`` clock, rise   address_held QN    519.21 / 522.65   361.69 / 363.82   272.37 / 273.87   B
``s_axi_wready`` clock, rise    data_held QN       508.76 / 511.79   355.12 / 357.03   267.26 / 268.74   B
``s_axi_arvalid`` setup, rise   read address gate  within            -18.77 / -17.48   within            B
                                ENA
``s_axi_awvalid`` setup, rise   write address      within            -14.57 / -13.49   within            B
                                gate ENA
==============================  =================  ================  ================  ================  =====

A setup or hold figure above the reference is pessimistic and a clock-to-output
figure below it is optimistic. The setup and hold tables lie above sign-off
and the shift clock-to-output below it. Release 2.0's record gave the shift
miss as up to 6.5 ps short, but that figure was ``s_axi_bready``'s setup
table, which lies above. The readies were at most 4.46 ps short.

Release 1.1 failed the same tables by the same gaps within 0.01 ps, its
figures within 0.9 ps of 1.0's, and in shift SS also ``s_axi_rvalid``'s clock to rise (579.11 against 581.93 ps,
cause B). Release 2.0 failed the same kinds on the same ports
(``release_2.0.rst``): in func ``s_axi_rready``'s hold led, up to 12.11 ps
above, and in shift the readies' clock to fall was short too, by up to 6.37 ps
at SS in run g3's check. Release 2.0 was not studied here.

What agrees
-----------

``write_timing_model`` has no trace or report option (``help`` lists only
``-scene``, ``-corner``, ``-library_name`` and ``-cell_name``), so each miss was
traced with ``report_checks -format full_clock_expanded``, late and early, in
two sessions: the layout tool loaded exactly as ``flow/handoff.tcl`` loads it,
with the reference's port slews added, and OpenROAD loaded as the reference's
arcs stage. For ``s_axi_bready``'s hold at func SS, the worst end of the fall:

================================  ===============  ===============
Term (ps)                         Writer session   Reference
================================  ===============  ===============
Endpoint                          write_performed  write_performed
                                  D, hold          D, hold
Capture                           cfg_clk rising   cfg_clk rising
Clock latency, late               246.83           246.91
Hold margin                       -12.07           -12.33
Data delay from the port, early   101.58           101.58
Arc figure                        133.19           132.99
The view's table                  146.03
================================  ===============  ===============

Both sessions take cfg_clk from core_clk through the divider's clock gate
and reach the same latency, with the same derates (0.95 and 1.05) and no
port delay. CRPR of 4.8 ps stands between the launching
``cfg_clk_out`` and the capturing cfg_clk in both sessions, but neither the
reference nor a table counts it. So the endpoint, the clock, its edge, the
generated clock's latency, CRPR, the derates and the port delays are not the
cause. The driving cells are already left out, as the sign-off command's
closing notes ask, and each view is already written one mode and corner a
session. ``flow/handoff_sdc.tcl`` writes only the standalone SDC and plays
no part in the views.

Cause A, inputs that switch together
------------------------------------

By default the layout tool times the inputs of a gate that carry one signal
as switching together, which sign-off does not. ``s_axi_bready`` reaches the
next state of ``write_performed`` on two pins of one AO32 (``_31188_``, A2
through a NAND2 and B1 through an OAI21 and an OA211), and the tables of
``s_axi_rready`` moved in the same way. With joint inputs the tool's own report put the
AO32's B1 to Y at 53.57 ps where sign-off reads 47.42, and the model writer
widened the tables further still: at zero slews the hold table of the fall
read 145.59 ps where the same session's report gave 132.58. With joint inputs
off (``set_joint_inputs 0``) the writer's table and the session's report both
read 132.31 ps, within 1 ps of sign-off.

Cause B, slews behind held inputs
---------------------------------

In shift mode ``scan_mode`` holds the four reset synchronizers released, so
``port_open`` is a constant. ``s_axi_arready`` is a NOR3 (``_19887_``) of
``~cfg_reset_n``, ``~core_ready`` and ``read_held``, two of whose inputs are
then held at 0. Sign-off computes a gate's output slew over every input arc,
the held ones included, while the layout tool drops the held arcs from the
slew as from the delay:

=====================================  ===============  ===============
Shift SS, rising ``s_axi_arready``     Writer session   Reference
=====================================  ===============  ===============
Slew at the held input A               37.1             74.1
NOR3 output slew                       27.78 (from C)   40.26 (from A)
NOR3 delay, C to Y                     28.03            28.03
Port buffer delay                      74.36            78.77
Arrival at the port                    500.11           504.60
=====================================  ===============  ===============

The other readies and ``s_axi_rvalid`` are built alike. The setup of
``s_axi_arvalid`` at shift TT ends on the enable of the read address gate
behind an AO32 (``_21939_``) whose B inputs are held by the same net: its
slew is 14.66 ps against 16.57, which lowers the gate's setup margin from
41.91 to 40.69 ps. The layout tool's reading is closer to the silicon, but
the views must agree with sign-off.

Attempts
--------

1. The writing session calls ``time_inputs_alone`` after reading the
   constraints, a procedure of ``tools/layout_hooks.tcl`` that sets
   ``set_joint_inputs 0``. Every func table then passed, and in shift the
   ``s_axi_bready`` setup passed. The readies and the two TT valids still
   failed: 4, 6 and 3 tables at SS, TT and FF (``build/views_study/r1.0_a1``).
2. In shift mode the session also clears the case analysis on
   ``scan_mode`` and makes false every path from ``scan_mode`` and every path
   through an output of the four synchronizers' second stages, which are
   the paths that the constant held. The held nets then switch, so
   the layout tool takes their slews as sign-off does, and no path is timed
   that sign-off leaves out. Every table of all six views passed.

No third attempt was needed. The mend changed the tables of 6 pins in each
func view (``s_axi_bready``, ``s_axi_rready``, the three valids and
``core_clk``) and of 60 to 61 pins in each shift view, all of them AXI4-Lite
ports but ``core_clk`` and, at FF, ``cfg_clk_out``. The least period of the
shift views went from 1115.2 ps after the first attempt back to sign-off's
1115.6 ps at SS.

Before and after
----------------

Tables off of 5,466, and the largest gap in ps. Before is the release
runs' check (``release_2.0.rst``). Scratch is the check of views written by
the mended script into ``build/views_study/r1.0_a2`` and ``r1.1_a2`` against
each release's own reference. Re-issued is the make run into each release's
hand-off folder.

========  ==============  ==========  ==========  ==============  ==========  ==========
View      1.0 before      1.0         1.0         1.1 before      1.1         1.1
                          scratch     re-issued                   scratch     re-issued
========  ==============  ==========  ==========  ==============  ==========  ==========
func SS   7, +13.03       0           0           7, +13.03       0           0
func TT   7, +9.32        0           0           7, +9.31        0           0
func FF   7, +6.93        0           0           7, +6.93        0           0
shift SS  5, +6.47        0           0           6, +6.47        0           0
shift TT  7, +4.16        0           0           7, +4.16        0           0
shift FF  4, +2.98        0           0           4, +2.98        0           0
========  ==============  ==========  ==========  ==============  ==========  ==========

The re-issued views equal the scratch ones byte for byte. The check of
release 1.0's re-issued views ends (``check/views/check.log``)::

    pass  arcs_func_SS: 5466 tables against sign-off timing, 0 off, worst -2.68 ps at out_data[81] ...
    pass  arcs_shift_SS: 5466 tables against sign-off timing, 0 off, worst -2.68 ps at out_data[81] ...
    handoff check: pass

and each of the six planted faults of each release failed its item, as it
must. Both make runs ended with exit 0 and wrote their ``passed`` file.

The reference was timed afresh for 1.0 with the unchanged script
(``build/views_study/r1.0_a2/check/arcs``), and all six files equalled the
release run's byte for byte. Neither the check's tolerance nor its reference
was changed.

Not run
-------

- Release 2.0's views were neither studied nor issued again, because the
  grade's layout is being rebuilt, so its released views keep the misses
  above (``doc/integration.rst``, section Accuracy of the timing views).
- ``make handoff-1.0`` and ``make handoff-1.1`` were not run as they stand.
  The stage stamps of release 1.0 no longer matched the checkout, since the
  placement step's inputs had changed, so either would have built the layout
  again first. The views were issued by the sub-make that each of them runs,
  ``make handoff-views`` with its ``FINAL`` and ``FINAL_SIGNOFF_DIR``, with
  ``6_final.gds`` (and 1.1's ``6_final.odb`` and ``6_final.spef``), the
  routed clock report and the Vt census held old by ``-o``, which a dry run
  showed to run no step but the hand-off's.
- ``tools/layout_hooks.tcl`` is an input of every layout stage, so with this
  change the next make of any stage lays the block out again. At a fixed
  thread count that gives the same databases, which was not checked here.
- The 1.1 reference was not timed afresh in the study, only by the make run.

Release 3.0: func mode
----------------------

The first hand-off of release 3.0 (run c2, with the scripts of commit
``4cd0855``) failed 6 of 5,466 tables in each func view and none in shift,
all of them the late clock-to-output of the AXI readies, short of sign-off:

=================================  ===============  ===============  ===============
Table (func, late, ps)             SS view / ref    TT view / ref    FF view / ref
=================================  ===============  ===============  ===============
``s_axi_arready`` clock, rise      669.81 / 677.97  461.03 / 465.40  344.91 / 347.42
``s_axi_awready`` clock, rise      667.75 / 675.89  459.86 / 464.25  344.01 / 346.68
``s_axi_wready`` clock, rise       660.58 / 668.47  454.95 / 459.20  340.41 / 342.94
=================================  ===============  ===============  ===============

The falls were short by 7.1 to 7.4 ps at SS. Traced as before, in the writer's
session and the reference's, the worst path runs from the cfg reset
synchronizer's second stage through a NOR2 (``_20163_``) whose other input is
the buffered ``scan_mode``, held low in func mode. The NOR2's output slew is
21.22 ps in the writer's session and 44.47 ps in the reference's, which is
cause B of release 1.0's shift views, here in func mode: the tool drops the
held input from the gate's slew, and sign-off does not. The readies of
releases 1.0 to 2.2 passed their func tables, so no such gate decided their
worst paths.

Attempts:

1. Let ``scan_mode`` switch in func mode too, with its paths false. The
   readies then passed at every corner, and TT and FF passed whole, but at SS
   two early tables fell short: ``s_axi_bvalid`` and ``s_axi_rvalid`` clock
   to rise, 421.34 against 424.02 ps (tolerance 2.33) and 2.57 ps short
   (2.26). Their path passes an AO21 (``_20161_``) whose A1 is the inverted
   ``scan_mode``. Held, sign-off takes the B to Y arc of A1 high (40.26 ps);
   switching, the tool takes the fastest of the arc's conditions (38.19 ps).
2. Write each func view twice in one session, with ``scan_mode`` held and
   then switching, and take the early groups (those with an ``sdf_cond``)
   from the first and the late groups from the second
   (``flow/late_tables.py``). Every table of the six views passed.

A view written by OpenROAD's own model writer from the DEF, in the
reference's session, was tried for func SS on the way: it lacked the arcs of
the bus bits (1,689 of 2,762 tables missing or off), and was not pursued.

The second attempt changes only the func views, so every release's func views
are issued again from its unchanged database by the release 3.0 run; its
shift views stay as they were. On release 1.0's layout the func SS view
written by the mended script passed the check against 1.0's own reference with
0 tables off (worst -2.68 ps at ``out_data[81]``), and its ``s_axi_arready``
clock tables rose by 0.5 ps towards sign-off's. Neither the check's
tolerance nor its reference was changed.

Release 4.0
-----------

The views of release 4.0 (run w2) were written by the same scripts, with the
256x256's typical-only Liberty as the SRAM view, and ``make handoff-4.0`` in
the project's checkout passed on the first attempt: every view's 5,466 tables
against w2's sign-off run with 0 off, the worst gap -2.87 ps at SS
(``out_data[95]`` clock to fall, late, tolerance 4.77 ps), -1.62 ps at TT and
-1.33 ps at FF in func and in shift. The six planted faults of the views each
failed as they must, and the abstract equals release 2.1's hand-off abstract
in size and in every signal and supply pin::

    compare lef: macro shama_pfb, size 208.656 x 173.88 um, 804 pins with 819 shapes
    compare lef: pass, the same size and the same pins, directions, uses, layers and shapes, supply pins included

The pairing changes no port's timing path in kind: the SRAM sits between
internal registers, and the ports' first and last registers are those of
release 2.2.

Release 5.0
-----------

The views of release 5.0 (run l5) were written by the same scripts, and
``make handoff-5.0 HANDOFF_THREADS=4`` in the project's checkout passed on
the first complete run: every view's 5,466 tables against l5's sign-off run
with 0 off, the worst gap +2.17 ps at SS in func (``s_axi_rvalid`` clock to
rise, early, tolerance 2.21 ps), -2.12 ps at SS in shift (``out_data[100]``
clock to fall, late, tolerance 4.42 ps), and within 1.33 ps at TT and FF. The
standalone SDC of each mode read sign-off's slack to the picosecond at every
corner. The six planted faults of the views each failed as they must, and
the abstract equals release 2.1's hand-off abstract in size and in every
signal and supply pin::

    compare lef: pass, the same size and the same pins, directions, uses, layers and shapes, supply pins included

The SRAM gates sit between internal registers and the macros, so no port's
timing path changes in kind. An earlier run of the same target stopped
half-way when the machine's disk filled, and was started again from its
stamps. A clean clone at the release commit later built the same views and
gave the same figures (``release_5.0.rst``, section Hand-off).

Releases 3.1, 4.1 and 5.1
-------------------------

The views of releases 3.1, 4.1 and 5.1 (runs c3, w3 and l6) were built in
the project's checkout by ``make handoff-5.1``, ``handoff-4.1`` and
``handoff-3.1``, after that checkout's own sign-off runs of 1.0 and 2.1 (both
SIGNOFF PASS) and their hand-off, whose abstracts the new ones are compared
with.

The first run of ``handoff-5.1`` failed its per-arc check on every view at
the clock port. Version 0x04's falling-edge stage is clocked through an
inverter, so the writer gives ``core_clk`` a second, negative-unate pair of
min and max clock tree path tables, which the check took as doubles of the
positive pair and compared with a latency that mixed the stage into the
port's fall::

    FAIL  arcs_func_SS: two tables core_clk max_clock_tree_path cell_fall late
    FAIL  arcs_func_SS: core_clk max_clock_tree_path cell_fall late: 245.45 ps, sign-off 295.44 ps, -49.99 ps apart (tolerance 1.26)

The arc reference now takes the latency of registers clocked through an
inversion apart, and the check keys their tables apart, so each view holds
5,471 tables against 5,466 in version 0x03: the four new clock tree tables
and one more that the stage brings.
Releases before 0x04 have no such register and are checked as before.

=======  ================================================================  ===========================
Release  Per-arc check                                                     Abstract
=======  ================================================================  ===========================
5.1      func SS: 1 of 5,471 tables off, ``s_axi_rvalid`` clock to rise,   equal to 2.1's in size and
         early, +2.63 ps against a tolerance of 1.23 ps; the other five    in every signal and supply
         views 0 off                                                       pin
4.1      0 of 5,471 off in all six views, worst -2.81 ps at                equal to 2.1's in size and
         ``out_data[116]`` (tolerance 4.90 ps)                             in every signal and supply
                                                                           pin
3.1      0 of 5,471 off in all six views, worst -2.10 ps at                2.1's pin order on every
         ``out_data[79]`` (tolerance 4.41 ps)                              edge, 1.0's M9 straps
=======  ================================================================  ===========================

The standalone SDC of each mode read sign-off's slack to the picosecond at
every corner in all three, and the six planted faults of the views failed as they
must. The miss of 5.1 is on an AXI4-Lite output, where release 3.0's func
views missed too (section Release 3.0: func mode). Its cause was not traced,
and the integration notes give the figure to time it by.
