Design review
=============

The plan was reviewed against the requirements before any design work, and a
second set of cases came from reading the plan and the requirements again.
Each row gives the failing case, its severity, the fix in the design, and the
test or run that covers it. Bench runs are named by their plusargs
(``test=NAME``) and run under ``make sim`` and in the sign-off bench check.
The Status column gives the result of that cover on the present design, and
the run records in runs/ name the runs.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20 9

   * - Case
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - R1
     - The cfg reset held the divider and was released by a synchronizer on
       cfg_clk, which never ticks while the divider is held, so the cfg domain
       stayed in reset. The AXI outputs kept stale values during the reset.
     - high
     - The toggle flop has its own synchronizer on core_clk. The cfg domain
       clears on its first two cfg_clk edges. The AXI readies and valids are
       forced low by the asynchronously asserted reset.
     - ``test=resets`` (cfg_rst_n alone at its minimum length, in mid-traffic
       and in each AXI handshake, an access in the first cycle after
       release); the four-state reset simulation
     - passed (bench, make reset-x)
   * - R2
     - The AXI boundary had neither cfg_clk nor its phase, so a fabric on the
       other phase was sampled 909 ps after launch while timing assumed 1818.
     - high
     - cfg_clk is forwarded on ``cfg_clk_out`` and the AXI delays are
       referenced to that generated clock.
     - func SDC; the sign-off timing checks on the routed block
     - passed (runs r1, r2 and r3, slack and sdc)
   * - R3
     - A divider flop, a generator buffer and a clock mux ahead of a separate
       tree put cfg_clk at about 525 ps of insertion against 420.
     - high
     - cfg_clk is one clock gate on the core tree, enabled by the toggle flop,
       held open by scan_mode. No clock mux.
     - the project's insertion and skew report on the routed block
     - passed (runs r1, r2 and r3, 271 ps at SS in r3)
   * - R4
     - A cfg reset cleared the phase and enables that the core read directly,
       so the stream jumped to phase 0 and the lanes stopped mid-block.
     - high
     - Phase and enables have core_clk copies, loaded by apply and cleared
       only by core_rst_n.
     - ``test=resets`` (cfg_rst_n alone while streaming at a nonzero phase,
       every lane sample checked through and after it)
     - passed (bench)
   * - R5
     - Delay lines enabled by the port's valid took one sample twice and lost
       another after a gap.
     - high
     - Every stage register, the delay lines included, is enabled by the
       valid that travels with its own data.
     - ``test=gaps`` (random and single-cycle gaps at every phase)
     - passed (bench)
   * - R6
     - The E2 cone does not close at LVT, and its SLVT share was not
       budgeted against the 35% cap.
     - high
     - E2 maps to SLVT with 4:2 compressors and Booth-recoded coefficient
       copies, the rest maps RVT first, and TAPS is set from the trial's cell
       count and SLVT census.
     - the TAPS run record in runs/
     - passed (runs taps, r1, r2 and r3, 0.8% SLVT in r3)
   * - R7
     - Single-cycle core events were lost in cfg-domain status.
     - medium
     - Sticky status and counters live on core_clk. The cfg side reads them as
       levels and sends write-one-to-clear requests.
     - ``test=saturation`` (single-frame events at both core phases of
       cfg_clk, a clear that meets a new event)
     - passed (bench)
   * - R8
     - Delay lines and the previous-frame register were not reset, so the
       first block after a reset depended on history.
     - medium
     - Both are cleared by core_rst_n and the model starts from zero.
     - ``test=resets`` (marker on the first frame after a core reset, from a
       random start state)
     - passed (bench)
   * - R9
     - The plan's spare latency edge did not exist at a nonzero phase.
     - medium
     - The plan states 12 at phase 0 and 13 for carried samples.
     - the latency test (``make latency``), every phase, fails above 13
     - passed (12 and 13 edges)
   * - R10
     - Lane registers far from the east pins seemed to leave no output
       budget. Recomputed against the mean clock arrival, about 350 ps
       remain.
     - not a fault
     - The port registers still stand in one column at the east edge.
     - the sign-off timing checks (port budgets, port-register skew) on the
       routed block
     - passed (runs r1, r2 and r3, port skew 13 ps in r3)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20 9

   * - Case
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - S1
     - With branch p taking sample 7-p, the forward DFT puts a tone of
       subcarrier 1 on output 7, so lanes 1 and 7, 2 and 6, 3 and 5 were
       exchanged, and a model written from the same equations could not see
       it.
     - high
     - Lane k carries DFT output (8-k) mod 8. Subcarrier k is centred at
       +k x 1.1 GHz.
     - ``test=tone`` (a tone at each subcarrier leaves on its own lane only)
     - passed (bench)
   * - S2
     - At power-up, or through a cfg reset, a request flop of random state
       could load random settings into the core or clear its events.
     - high
     - The core takes a request only while the cfg domain has been out of
       reset for a full cfg cycle, and on one core edge only.
     - ``test=resets`` (random start state, cfg reset in each AXI4-Lite
       phase), ``test=reset_sweep`` (random start state, each reset alone and
       both at their minimum length, starting in each cycle of an apply and
       of a clear from the write to two cycles after the core takes it)
     - passed (bench, 48 sweep cases)
   * - S3
     - A realigning marker restarted the shared write address at word 0 and
       overwrote a block that wraps round the ring while it was being read.
     - high
     - A restart resets only the sample and hop counters. The write address
       runs on and the new block's start is recorded. Only core reset sets it
       to zero.
     - ``test=markers`` (misaligned marker while a wrapping block is read)
     - passed (bench)
   * - S4
     - Disabling and re-enabling ingest gave a block spliced from two
       separate times, out of step with the marker.
     - medium
     - A change of the applied ingest enable unlocks the sequence, and
       samples are discarded until a marked one, which becomes sample 0.
     - ``test=apply`` (ingest disabled and enabled in mid-hop)
     - passed (bench)
   * - S5
     - With core_rst_n low and cfg_rst_n high, the AXI port accepted writes
       and an apply whose effect was lost.
     - medium
     - The AXI readies are low from core_rst_n assertion until the second
       cfg_clk edge after its release. An apply is answered only after the
       core has taken it. A core reset after the write is accepted leaves
       nothing of the request, and the interface page says so.
     - ``test=resets`` (core_rst_n alone during AXI traffic),
       ``test=reset_sweep`` (core_rst_n in each cycle of an apply and a clear)
     - passed (bench)
   * - S6
     - An apply that changed a lane enable mid-block sent a partial block or
       a block without its start.
     - medium
     - Each lane samples its enable when a block starts and holds it to the
       block's end.
     - ``test=apply`` (lane enables changed mid-block)
     - passed (bench)

Review of the 1.2 GHz grade
---------------------------

These cases came from reading the first plan and limits of the 1.2 GHz grade
against the sign-off results of releases 1.0 and 1.1. The Status column gives
each cover's result on the grade's run g1 (``runs/grade_1200.rst``) and on the
release runs.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20 9

   * - Case
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - G1
     - The locked design description (``design.json``) holds the 0.909 ns
       clock and release 1.0's file list. Taken as the grade's description,
       it runs the workload 9% slower than the 833 ps constraints, so
       sign-off's power check fails, and the bench reads the version 0x01
       RTL.
     - high
     - ``design.json`` stays release 1.0's. The grade's description is
       generated from it (``grade_1200/grade_design.py``) with paths into the
       grade's tree, the clock at 0.833 ns and ``+period_ns=0.833`` on every
       bench run. The bench takes its period from that plusarg.
     - the grade's sign-off run of the lock, design and bench checks in CI
       (``signoff run --only lock,design,bench``), and its power check at
       833 ps
     - passed (CI, and the power check of run g1, whose workload ran
       core_clk at 0.834 ns against the 0.833 ns signed off)
   * - G2
     - The first power goal took the SRAMs as 20 mW of the 69.0 mW and the
       cells' leakage at the Vt limits as 11 mW. In run r3 the SRAMs take
       45.1 mW, because the access energy of their Liberty view comes on
       top of the assumed 2.5 mW each. The cells leak about 0.02 mW at TT
       today and about 0.2 mW at the Vt limits.
     - high
     - The goal is 80 mW: run r3's 69.0 mW scaled to 1.2 GHz (75.3 mW), with
       5% more switching for sizing and the cells' leakage at the Vt limits.
       The plan no longer says that the Vt recovery saves power at TT.
     - sign-off's power figure in the grade's run record, split into
       switching, internal, leakage and macro power
     - passed, 75.69 mW (run g1), split in its record
   * - G3
     - The closure levers did not reach the worst path. The E6 twiddle
       product had +30.6 ps at 909 ps with its cone at SLVT, so at 833 ps it
       lacks about 45 ps even at SLVT. Recoding gains nothing, since 181/256
       has five nonzero digits in binary and in canonical signed digits
       alike. The case for SLVT was made for E2, which met 650 ps at LVT in
       synthesis.
     - high
     - The levers are ranked by the deficits that the trial measures:
       structure first (a parallel-prefix final adder where a stage ends in
       a wide carry chain, or the E6 product carried in carry-save form into
       E7), then Vt, useful skew, sizing and placement.
     - the trial's table of worst slack per stage at 833 ps in its run
       record, and the record of each change with its path's slack before
       and after
     - done: the trial found E7 48.9 ps and E2 8.7 ps short at placement
       and E6 with +13.5 ps. Prefix adders (run g2) gained 5 ps after
       repair for 2,844 cells and were not kept. Run g1 met every target
       with the flow's sizing and Vt swaps
   * - G4
     - The plan called 104,000 cells the synthesis ceiling. The setting is
       the planned size, and sign-off allows 1.5 times it, 156,000 cells.
     - low
     - The plan and the comment in the grade's limits give the setting as
       the planned size, twice the estimate. Both grades carry the same bar.
     - sign-off's size check
     - passed, 43,019 cells against 156,000 (run g1)
   * - G5
     - The locked pending list of the testbench holds a bare ``*`` row. It
       matches every configuration, so it would also let releases 1.0 and
       1.1 list an open item.
     - low
     - None in the locked file, since the row only permits. The project
       keeps no pending list for 1.0 and 1.1, and their release runs allow
       nothing open.
     - the release runs of 1.0 and 1.1 with the release bars, in
       ``make signoff``
     - passed: the release 2.0 run signed off 1.0 and 1.1 with the release
       bars, and the project keeps no testbench pending list

Review of release 2.1
---------------------

These cases came from reading the plan of release 2.1 (the grade with release
1.0's supply pins, spare cells and the views' disagreement found at its
cause) against release 2.0's records and the flow's scripts. The Status
column gives each cover's result on run h1 (``runs/release_2.1.rst``).

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20 9

   * - Case
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - S0
     - The grade has no spare cells, so a fix after its base layers are
       frozen needs a new base, and the spares that a fix needs serve no
       function today.
     - medium
     - 66 spare groups of 14 cells, placed so that every logic cell has a
       spare of each kind within 20 um. They do not serve the function: they
       are the price of a metal-only fix, about 1.8% of the cells.
     - the spare census on the placement (CI) and on the final layout
     - passed, 66 groups and 924 cells, 1.77% of the placed cells, 19.6 um
       at most (run h1)
   * - S1
     - With every input tied, about 90 spare flops would have their clock
       pin on a tie net. The timer then lists them as unclocked register
       pins in func and shift, so sign-off's constrained check, the
       standalone SDC check of the hand-off, CI's early run and the own clock
       report fail.
     - high
     - Only D, SE and SI are tied. The spare flops hang on the ungated
       core_clk tree as ordinary sinks, are counted in the clock figures and
       stay off the chains by name.
     - sign-off's constrained and clocks checks on 2.1, the own clock report,
       the spare census's clock item and the scan check's list of spares
     - passed on run h1 and in the release run: 132 spare flops on the tree,
       7,655 core_clk sinks in the clock report. The first layout had left
       the flops' clocks open, which the own clock report caught
   * - S2
     - The plan's mend of the timing views changed nothing. The views are
       already written one mode and one corner a session, and the reference
       already comes from the routed layout, so 2.1 would ship the same miss
       while claiming agreement.
     - high
     - The cause is found first, from the endpoint and check behind each
       failing table against the reference's. The views are mended where
       the cause is in how they are written. Otherwise the miss stays listed
       with its figures and the integration notes say how to time those
       ports.
     - a record of each failing arc with both figures and its cause, and the
       per-arc check on the views of all three releases
     - passed: two causes found in the writing session and mended, every
       table of every view of 1.0, 1.1 and 2.1 within tolerance
       (``runs/handoff_views.rst``, ``runs/release_2.1.rst``)
   * - S3
     - A metal-only change would have no setup margin to spend. The Vt
       recovery leaves every stage between +6.0 and +9.2 ps at SS, and a
       metal-only change can neither swap Vt nor resize a cell. Release 1.1's
       REALIGN_COUNT change came in at -84.8 ps at 909 ps and closed only
       with four Vt swaps and six LVT cells.
     - high
     - A third of each group's gates are LVT and its buffers are of larger
       drive. The Vt recovery keeps 60 ps of setup margin on the fan-in of
       the control registers, derived from 1.1's patch path. The plan states
       which changes are expected to be metal-only.
     - the rehearsal of a metal-only change on 2.1's routed database, and
       the stage slacks of the control logic in 2.1's record
     - done: the rehearsal's sign-off passed its frozen, equivalence,
       routing and timing checks. Its path had 940 ps of slack, so it did
       not test the margin. The control logic kept +43.4 ps (block control,
       left so by routing) to +292 ps (``runs/spare_rehearsal.rst``,
       ``runs/grade_1200_h1.rst``)
   * - S4
     - One group in a 17.12 x 84 um channel leaves cells about 40 um from
       it, and the first channel, which holds the register file, the
       REALIGN_COUNT logic and most of 1.1's ECO cells, would get 12 spare
       cells with one buffer.
     - high
     - Four groups along each channel, 21 um apart, with two buffers each.
       The target is 20 um (Manhattan) from any logic cell to a spare of each
       kind.
     - the spare census on 2.1's placement, with its distance table
     - passed, 19.5 um at most on the placement and 19.6 um on the final
       layout (run h1)

Review of release 2.2
---------------------

These cases came from reading the plan of release 2.2 (version 0x03 made by
metal and vias alone on release 2.1's layout) against the specification, the
register file, core and block control RTL, and the records of run h1 and of
the metal-only rehearsal. The Status column gives each cover's result on the
change's layout, run v1 (``runs/metal_eco_2_2.rst``).

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20 9

   * - Case
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - T1
     - The chains hold 499 and 500 flops and the chain tracer fails when
       they differ by more than one, so the flag on its nearest chain (500
       to 501) leaves no scan report and no shift simulation. Near the
       register file the nearest chain flops are the cfg_clk flops of chain
       0, and a core_clk flop between two of them crosses domains twice
       without a lockup latch.
     - high
     - The flag joins a 499-flop chain between two core_clk flops and takes
       over that hop with its hold buffer. The hop's hold is timed at FF in
       func and shift.
     - the chain tracer and scan report on 2.2's layout, the shift
       simulation through all 16 chains, and sign-off's hold in both modes
     - passed: the flag is in chain 5 (now 500 flops) between two core_clk
       flops, the shift passed on all 16 chains, the new hop has +16.0 ps of
       hold at FF in func and shift, and sign-off's hold is +12.0 ps (run v1)
   * - T2
     - ``valid_e7``, ``locked_state`` and ``unlock_delay[6]`` feed the
       block control's worst paths and are all inputs of the set term. The
       rehearsal's tap from about 5 um cost the tapped net's loads 14.6 ps,
       so three taps from 15 to 20 um could use up the slack.
     - medium
     - The taps are timed before a spare group is chosen. The set term taps
       the release's own ``running`` net (``locked_state`` and not
       ``unlock_delay[6]``, +144 ps) and the QN of ``valid_e7``, from the
       group 12 um away, and leaves ``locked_state``'s own net, which carries
       the +43.4 ps path, alone.
     - sign-off timing of 2.2 and the table of every endpoint that a tapped
       net feeds, before and after
     - passed: 223 endpoints through 13 nets, the worst at SS +64.5 ps
       (+87.3 before), the block control's worst path +43.3 ps (+43.4), sign-off
       setup +6.2 ps (run v1)
   * - T3
     - The lowest routing layer is M2, so every newly connected spare pin
       gets a V1 cut, and a comparison of every layer below the lowest
       routing layer reports a difference on a correct change.
     - medium
     - The layers that must be equal are those below M1, the cell layers
       through V0. The comparison names the metal and via layers that
       differ, and its planted fault is on a base layer.
     - the comparison of 2.1's and 2.2's GDS, and its planted faults
     - passed: 19 base layers equal, M2 to M7 and V1 to V6 differ, and a
       gate shape and a moved cell each fail (run v1)
   * - T4
     - The flag is a ``spare_*`` instance in the layout, and renaming it
       there counts as a cell removed and one added, while resynthesis names
       it after its RTL register. The spare flop has only a QN output, so
       storing the complement would invert its next state.
     - medium
     - The synthesized 0x03 netlist names the register after the spare
       that holds it, and the flop stores the flag true.
     - sign-off's equivalence check on 2.2
     - passed: 6 of 6 items, ``spare_g57_flop_0`` paired with
       ``u_core_control.input_gap`` (run v1)
   * - T5
     - A set term without the unlock term would set the flag on the first
       empty slot after an apply that disables ingest, and a model and bench
       written from the netlist change would pass it.
     - medium
     - The specification, with the set edge, comes first, then the model
       patch, then the bench patch, each written from the specification
       apart from the netlist change, and only then the RTL patch and the
       netlist change.
     - bench cases for empty slots before the first marker, behind an
       unlock by apply, with ingest disabled, and on the clearing edge
     - passed: the model and bench patches were committed before the RTL
       patch, the twelve runs pass on the 0x03 RTL and the new one fails on
       0x02's, and sign-off's mutants passed (run v1)

Review of release 3.0
---------------------

These cases came from reading the plan of release 3.0 (version 0x03 of the
1.2 GHz grade, laid out afresh in a die about a fifth smaller at 65% starting
utilization) against the specification, the derivative's limits and the
records of the earlier releases. The Status column gives each cover's result
on run c1, the trial and first full pass, or on run c2, the pass that was
signed off.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20 9

   * - Case
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - U1
     - Re-pitching the M9 straps to the die puts eight straps about 23.4 um
       apart over a die of about 188 um, and the seventh lands about 2.7 um
       from where the chip's 23.76 um mesh expects it. Release 2.0 failed
       this way, with straps every 21.60 um against 23.76 um.
     - high
     - The M9 straps keep release 1.0's pitch, width and offset from the
       die's corner, and only their number follows the die. M8 and the
       layers below are sized for the derivative.
     - the project's own check of the LEF's M9 supply pins against release
       1.0's (``make compact-supply-straps``), with a planted fault that
       moves one strap by 0.08 um
     - passed on run c2: 7 VDD and 8 VSS straps on release 1.0's grid,
       and the moved strap fails
   * - U2
     - Built as release 2.2's equivalence builds them, the flag register
       takes a spare's name. The stitcher and the chain tracer then skip it,
       it lands on no chain, and the block is no longer full scan while the
       scan check passes. Named after its RTL register instead, it leaves
       the ``spare_*`` register of a 2.2 reference paired with nothing.
     - high
     - The derivative synthesizes the version 0x03 sources with its own step
       and renames nothing. The equivalence reference is the 0x03 RTL.
     - the project's own check that no register outside the spare groups
       carries a ``spare_`` name and that the flag is on a chain (``make
       compact-spare-names``, with the flag renamed ``spare_g57_flop_9`` as
       its planted fault), the chain report, and sign-off's equivalence
       check
     - passed on run c2: the flag is on chain 2, every ``spare_``
       register was placed by the spare stage, the renamed flag fails,
       and sign-off's equivalence passed
   * - U3
     - Equal channels of about 12 um leave the westmost one overfull. The
       core width moves in 2.16 um steps, and that channel also holds the
       register file beside the AXI pins (about 500 cfg_clk flops,
       182 um2). That puts about 614 um2 of cells in 1,001 um2 of rows
       (61%) against 43% in release 2.1, with 107 AXI pins at its north end
       and 360 coefficient bits leaving through its south end.
     - medium
     - Unequal channels, or the register file in the north-west corner of
       the logic strip, chosen at the trial placement from density and
       overflow.
     - the trial placement's density and global-route overflow per channel
       (``scripts/channel_report.tcl``)
     - done: the channels hold 35.0%, 34.3%, 36.9% and 32.6% west to east
       and the logic strip 49.9%, with no congested gcell in a channel, so
       the channels stay equal. Placement put 106 register-file flops in the
       westmost channel and 371 in the strip (run c1)
   * - U4
     - Spares are placed after global placement, where CI's floorplan check
       runs, so counting them in the utilization makes CI and sign-off
       disagree by about 0.45 points. At release 2.1's fixed margins no
       outline meets 65% and 1.2:1 together. The die-area band holds only
       for 6,500 to 7,350 um2 of cells, which synthesis has not yet given
       when the band is set.
     - medium
     - The utilization counts no spares, and the spares are reported beside
       it. The east and north margins float. A first synthesis outside the
       band lists the die-area goal as pending.
     - the floorplan check in CI and on the final layout, and the trial's
       record of the synthesized area
     - passed on the placement: 6,808.1 um2 of cells with scan flops, a die
       of 29,124.6 um2 inside the band, 65.00% with the 728 spares
       (0.36 points) left out (run c1)
   * - U5
     - The level's name lists dropped ``scan_clk`` and two prefixes, which
       leaves shift mode without ``scan_clk`` and 36 ports
       (``cfg_clk_out``, ``cfg_rst_n``, ``scan_en``, ``scan_mode``,
       ``scan_in`` and ``scan_out``) matching no prefix.
     - medium
     - The derivative uses the clock names and port prefixes of the other
       levels.
     - sign-off's timing in shift mode and its port checks on
       ``shama_pfb_1200_compact``
     - passed on run c2: sign-off timed shift mode on ``scan_clk`` and
       judged every port under its prefix

Review of release 4.0
---------------------

These cases came from reading the plan of release 4.0 (version 0x03 of the
1.2 GHz grade with four ``fakeram7_256x256`` in release 2.1's die and pins)
against the specification, the derivative's limits, the kit's abstracts,
Liberty and models of both macros, and the project's RTL, flow and records.
The Status column gives each cover's result on run w1, the trial of both
arrangements, or on run w2, the first full pass of the chosen one.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20 9

   * - Case
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - W1
     - The flow knows only eight ``fakeram_256x128``. Synthesis reads only
       its views, so the netlist does not link. The floorplan stops at its
       count of eight and sizes the row as eight of its width. The grid
       joins M4 to M5 on that master alone, so the new macros' supply pins
       reach nothing. The constraints derate ``*/fakeram_256x128``, which
       matches nothing, and deleting the line drops the 10% derate (22 ps
       on the 218 ps read arc). The floorplan check wants eight macros, and
       the pin placer moves the AXI pins about 34 um east into a channel.
       The same files build releases 1.0 to 3.0.
     - high
     - The macro master, count and arrangement are settings of the level
       (``SRAM_MASTER``, ``SRAM_COUNT``, ``FLOORPLAN_FACING``). The grid's
       macro connection follows the masters that the netlist places, and
       the constraints derate every SRAM master. The pins come from release
       2.1's final layout (``FLOORPLAN_SLOT_DEF``), held by a ``[frozen]``
       table that starts from it.
     - sign-off's frozen, macros and grid checks on the derivative, and the
       final DEFs of releases 1.0 to 3.0 rebuilt with the changed scripts
     - passed: the five final DEFs came out byte for byte r3's, e6's,
       h1's, v1's and c2's, 802 signal pins were copied from 2.1, and
       sign-off's frozen (4 of 4), macros (7 of 7) and grid (7 of 7)
       checks passed on run w2
   * - W2
     - Each ``pfb_subcarrier`` instantiates its own ``sram_256x128`` from its
       own packed word, so a pair wrapper placed there still gives eight
       macros, 266 um of macros in a 203 um core. The path
       ``subcarrier[k].u_subcarrier.u_sram.u_macro`` is used by the latency
       test, the floorplan's queries and the stage report.
     - medium
     - The subcarrier unit sends its packed word out and takes its read
       word in, and the top holds four pair wrappers. The interface page
       gives the word layout and the instance names
       (``sram_pair[k].u_sram.u_macro``), which the tests and the flow
       follow.
     - sign-off's equivalence with the derivative's RTL, the bench, and the
       latency test on the pairs
     - passed: the bench's twelve runs, the odd-lanes run and the
       REALIGN_COUNT run pass, the latency test reads 12 and 13 edges
       with every half write holding its own subcarrier's word, and
       sign-off's equivalence with the derivative's RTL passed (run w2)
   * - W3
     - The spare stage puts one column of groups at the centre of each
       channel that it finds, and it finds a channel only where a mirrored
       macro stands west of an unmirrored one. With two 35 um channels the
       pin-edge rows are about 26.9 um from a group against 20 um. With four
       macros facing one way no channel is found at all.
     - medium
     - The channel finder takes a channel west of every pin edge that faces
       west, closed by a facing macro, a macro's back or the core's edge.
       Rows wider than 20 um get two columns of groups at their quarter
       points.
     - the spare census with its planted faults on the derivative
     - passed: the face-to-face trial placed two columns of four groups in
       each 35 um channel, and the chosen layout one column in each of its
       four channels, every logic cell within 19.74 um of each kind, and
       the three planted faults fail (runs w1 and w2)
   * - W4
     - Sign-off adds ``power.macro_mw`` to each macro's Liberty power, and
       the 256x256's Liberty states the 256x128's clock energy and leakage,
       about 3.4 mW at 833 ps. With 5.5 mW a macro, four macros give
       35.7 mW against the grade's 49.3 mW, a saving that comes from the
       abstract and not from the memory.
     - medium
     - The locked limit is 8.9 mW for each 256x256, so that each counts as
       two 256x128s (12.3 mW against 6.17 mW). No saving is claimed.
     - sign-off's power on the derivative, compared with release 2.1's
       macro share in the record
     - passed on run w2: the four macros take 49.4 mW of 76.0 mW on the
       workload, against 49.3 of 76.0 mW in release 2.1 (run h1)
   * - W5
     - Swapping the halves on both the write and the read side changes
       nothing at any port, so no bench catches it, and a pair that reads
       only for its even lane has no counterpart while reads do not depend
       on the lane enables.
     - medium
     - The planted faults are a swap on the write side alone, one half
       written from the other subcarrier, and a read gated by the even
       lane's enable, run with only the odd lanes enabled. The latency test
       ties each subcarrier to its half of the word.
     - the bench on each planted fault (sign-off's faults check), and the
       latency test
     - passed: the two write faults fail all thirteen runs and the latency
       test, the even-lane read fails the odd-lanes run (out_data unknown
       from cycle 623), and sign-off's faults check caught all three
       (run w2)

Review of release 5.0's plan
----------------------------

These cases came from reading the plan of release 5.0 (version 0x03 of the
1.2 GHz grade with a clock gate in front of each of release 2.1's eight
``fakeram_256x128``, in 2.1's die and pins) against the specification, the
respin's limits, the Liberty of the SRAM and of the kit's clock gates, the
project's RTL, tree, Vt recovery and synthesis scripts, and the records of
runs h1 and w2. The gating was found to keep the function cycle for cycle,
and the power arithmetic to hold (2 x 1.345 pJ / 0.833 ns = 3.23 mW a macro,
idle on 80 of 192 cycles, 10.8 mW for eight). The Status column gives each
cover's result on the runs of ``runs/lp_1200.rst``: l1, the first full pass,
l2 to l4, the trials of the cell power recovery, and l5, the layout signed
off.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20 9

   * - Case
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - P1
     - Nothing in the flow can drive the macro's clock pin through the
       gate. The wrapper's gate is an ICGx1, which synthesis and every
       later stage keep from resizing, and its only load is the macro's
       25 fF clock pin: about 184 ps with a 357 ps transition at SS, over
       the 320 ps limit, and near 444 ps of insertion with the gate's clock
       at the register level. The tree stage's SRAM clock step stops, since
       the macro's clock is not on a leaf buffer of its own, and a buffer
       added behind the gate would have its input moved to an ungated net,
       bypassing the gate silently. The plan's "balanced with the register
       sinks" also misstated the tree, which brings the SRAM pins 30 ps
       ahead of the registers to hold 1,104 SRAM inputs.
     - high
     - Each gate drives one LVT leaf buffer at its macro's clock pin. The
       SRAM clock step moves the gate's clock input, so that the pin lands
       30 ps ahead of the register mean at SS with the gate and buffer
       counted, and fails when a macro's clock does not pass through its own
       gate. It is a setting of the level (``SRAM_CLOCK_GATE``), so releases
       1.0 to 4.0 rebuild byte for byte.
     - the tree stage's check on planted layouts (``make lp-gate-faults``),
       sign-off's slew, insertion and hold at the SRAM inputs at FF in both
       modes, equivalence, and the final DEFs of releases 1.0 to 4.0
     - passed on run l5: the tree builder left one BUFx16f on each gate's
       net, which the stage turned into a ``BUFx6f_ASAP7_75t_L`` at the
       pin. The check fails on a leaf buffer fed past its gate and on a
       macro driven by its gate alone. The SRAM pins arrive 0.6 to 35.6 ps
       ahead of the register mean at SS (270.1 ps), the largest clock slew
       is 84.8 ps at a gate's clock input, core_clk insertion is 289.4 ps,
       hold at the SRAM inputs is +6.4 ps at FF in both modes (13.9 ps in
       h1), and sign-off's equivalence, slew and clocks checks passed. The
       six final DEFs came out byte for byte.
   * - P2
     - The 60 ps control floor does not cover the gates' enable. The Vt
       recovery finds its control endpoints by instance name (register
       file, core and block control, commutator stages), and the gates stand
       in the SRAM wrappers under each subcarrier, so the path from
       ``sram_enable`` to their enable pins is spent to the ordinary margin
       unseen by release 3.0's per-batch check.
     - low
     - The gates' enable pins join the control endpoints
       (``VT_CONTROL_GATES``).
     - release 3.0's per-batch check of the control paths on the respin
     - passed on run l5: the recovery counted 2,112 control register and
       gate pins and held their worst slack at 63.5 ps after every batch.
       The gates' enable path has 226.2 ps at SS on the final layout,
       against 382.1 ps on ``ce_in`` in h1, and did not call for a clone of
       the enable register.
   * - P3
     - The slack quoted as h1's was release 4.0's: the register file over
       260 ps and the commutator at about 76 ps. h1's final table gives
       292.2, 382.1 (SRAM write), 443.6 (SRAM read) and 62.8 ps
       (commutator), so downsizing can take 2.8 ps from the commutator's
       control endpoints under the 60 ps floor, not 16.
     - low
     - The plan quotes h1's table and counts only the slack above each
       path's own floor.
     - the stage table before and after the power recovery in the run
       record
     - passed: the plan quotes h1's table, and the record gives the stage
       tables of h1, of l5 at placement and after the Vt recovery, and the
       power of each trial of the downsizing (runs l2 to l4), none of which
       was kept
