Sign-off at the 1.2:1 outline
=============================

Run ``r3`` rebuilt the block from the synthesized netlist on the 1.2:1 die
(``runs/outline.rst``), with the flow's extraction made the same as
sign-off's and the timing ECO stage (``runs/hold_eco.rst``), on commit
``a0b10a8``, and ran ``make signoff SIGNOFF_OPTIONS=--record``. The bench
included the reset sweep (``runs/reset_sweep.rst``), then in the working tree
and committed next as ``fd4eaff``. The command ended::

    PASS  drc          3 of 3 items passed, 699 s
            note: the deck ran on 76 of the die's 378 windows; --seed draws others
            note: 27080 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS shama_pfb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and all seven of the project's own checks passed (``signoff: 0 of 7
failed``). ``runs/signoff_r3_excerpt.rst`` has every verdict and note line
and the own checks' lines. The flow's own routed timing of the final
database, on the same extraction, read +6.0 ps of setup and +9.1 ps of hold,
against sign-off's +6.1 and +9.1 ps.

Before and after
----------------

==============================  ==============  ==============
Figure                          r2              r3
==============================  ==============  ==============
Verdict                         PASS            PASS
Die                             207.36 x        208.656 x
                                174.96 um       173.88 um
Die ratio                       1.185:1         1.200:1
DRC markers judged              0               0
Setup slack, SS, func           +18.2 ps        +6.1 ps
Hold slack, FF, func and shift  +15.2 ps        +9.1 ps
Static IR drop                  1.20%           1.35%
Placed cells                    52,148          50,660
Vt census R / L / SL            78.0/20.6/1.3   78.3/20.9/0.8
Leakage, TT, SRAMs included     1.053 mW        1.051 mW
core_clk insertion, skew, SS    271.1, 42.7 ps  281.0, 39.7 ps
cfg_clk insertion, skew, SS     268.7, 14.5 ps  271.1, 19.6 ps
Power, workload                 69.2 mW         69.0 mW
==============================  ==============  ==============

Setup came down because the Vt recovery now keeps 6 ps instead of 16 ps and
spends the rest on leakage (RVT up, SLVT down to 0.8%). Hold came down
because its margins now carry only their causes: the route stage repairs to
13 ps on global routes, the extracted block kept 9.1 ps, and the ECO, which
repairs under 6 ps, had nothing to add. The 1,488 fewer cells follow from
the smaller hold margins, since hold buffers are the only cells that those
margins add. r2's count of hold buffers was not kept, so the split is not
measured. The insertion and skew rows are the project's
clock report on the routed block with the final SPEF, which is now the same
extraction as sign-off's.

Worst paths
-----------

These are the worst paths of the sign-off command's reports
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``), cut to their main
stages.

Setup at SS, func (+6.1 ps)::

    Startpoint: u_dft8.odd_real[16]$_DFF_P_ (clocked by core_clk)
    Endpoint: u_dft8.twiddle_e6[27]$_DFF_P_ (clocked by core_clk)
      0.2666 ^ u_dft8.odd_real[16]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      0.4039 ^ u_dft8.odd_real[16]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
      0.4577 v _28507_/Y (INVx3_ASAP7_75t_R)
      ...     20 stages of MAJx2, FAx1, AO and OA cells, mostly LVT
      1.0833 ^ u_dft8.twiddle_e6[27]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
      1.1304   capture clock at the endpoint (through u_dft8.u_e6_gate)
     -0.0270   clock uncertainty
     +0.0199   clock reconvergence pessimism
     -0.0339   library setup time
      0.0061   slack (MET)

It is the DFT's 2896/4096 twiddle product, a constant multiplication and its
rounding in one stage (E6). What limits it is the Vt recovery, which moved
this cone from SLVT to LVT until 6 ps remained, by design: before the swaps it
had +30.6 ps. If setup had to grow, the next step would be a larger setup
margin for the recovery, which costs leakage, not a change to the logic.

Hold at FF, func (+9.1 ps)::

    Startpoint: branch[6].u_branch/saturation$_SDFF_PP0_ (clocked by core_clk)
    Endpoint: branch[6].u_branch/sum_i[5]$_SDFF_PP0_ (clocked by core_clk)
      0.1253 ^ branch[6].u_branch/saturation$_SDFF_PP0_/CLK
      0.1665 v branch[6].u_branch/saturation$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
      0.1668 v branch[6].u_branch/sum_i[5]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_R)
      0.1516   capture clock at the endpoint (through branch[6].u_branch/u_shift_gate)
     +0.0080   clock uncertainty
     -0.0068   clock reconvergence pessimism
     +0.0050   library hold time
      0.0091   slack (MET)

It is a scan hop between neighbouring flops of one chain, which the timer
checks in func too, because the scan flop's SI arc has no condition on SE.
The launch flop hangs on an ungated leaf of the tree and the capture flop
behind a clock gate, which arrives 26 ps later. The route stage's repair
left 13 ps on global routes, and the final wires took 4 ps of it. The next
step, if the top level asked for more, would be a higher ECO hold margin,
which on this database gave 16.1 ps for 380 buffers.

Setup at SS, shift (+4789 ps)::

    Startpoint: scan_lockup_0 (negative level-sensitive latch clocked by scan_clk)
    Endpoint: u_ingest.frame_data[0]$_DFF_P_ (clocked by scan_clk)
      5.2561 v scan_lockup_0/CLK (DLLx1_ASAP7_75t_R), behind the cfg_clk gate
      5.3250 v scan_lockup_0/Q (DLLx1_ASAP7_75t_R)
      5.3707 v load_slew3721/Y (BUFx3_ASAP7_75t_R)
      5.3793 v u_ingest.frame_data[0]$_DFF_P_/SI
     10.2189   capture clock at the endpoint
     -0.0270   clock uncertainty
     +0.0062   clock reconvergence pessimism
     -0.0297   library setup time
      4.7891   slack (MET)

The lockup latch opens on the falling edge of scan_clk, so the hop from it
to the next chain's first flop has half of the 10 ns period. The shift clock
has 4.8 ns to spare here, so nothing is to be done.

Hold at FF, shift (+9.1 ps): the same scan hop as in func, from
``branch[6].u_branch/saturation`` to the SI pin of
``branch[6].u_branch/sum_i[5]``, with the same 9.1 ps, because in shift the
clock gates are open and the two flops' clock paths are the same as in func.

What the run does not show
--------------------------

- The DRC deck ran on 76 of the die's 378 windows. Eight further draws of
  windows on the same GDS, 217 distinct windows in all, are in
  ``runs/drc_windows.rst``.
- The SRAMs have typical-only timing views and no layout, so their paths are
  estimates, and power and IR drop rest on the assumed 2.5 mW a SRAM.
- The IR drop is fed over the block's M9 pins, as the block is delivered; the
  top level's bumps and its own drop are not in it.
- Scan capture is not simulated. The scan shift test runs without timing.
