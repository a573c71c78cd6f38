Version 0x04, runs c3, w3 and l6
================================

Version 0x04 mends the reset crossings of versions 0x01 to 0x03
(``eco/version_04/README.rst``, and the plan's section Version 0x04: the
reset crossings). Runs c3, w3 and l6 lay the compact, four-macro and
power-recovery derivatives out afresh from it, with the flows and settings of
runs c2, w2 and l5 unchanged, as releases 3.1, 4.1 and 5.1. Each run used the
flow at eight threads. Release 5.1's layout is also signed off at 1.1 GHz
(``shama_pfb_lp``).

The faults and the check
------------------------

``make reset-paths-fault`` runs the new check on release 1.0's synthesized
netlist. It lists 33 endpoints in three groups and fails, as it must::

    reset paths: FAIL core_rst_n: u_clocking.u_core_ready_sync.u_second_stage/QN reaches port s_axi_awready, an output pin
    reset paths: FAIL core_rst_n: u_clocking.u_core_ready_sync.u_second_stage/QN reaches u_regs.address_held$_DFF_P_/D, a register's D at X on cfg_clk from cfg_clk
    reset paths: FAIL core_rst_n: u_clocking.u_core_ready_sync.u_second_stage/QN reaches u_regs.u_address_gate.u_cell/ENA, a clock gate's ENA at X on cfg_clk from cfg_clk
    reset paths: FAIL cfg_rst_n: u_clocking.u_cfg_reset_sync.u_second_stage/QN reaches u_core_control.coef_load$_DFF_P_/D, a register's D at 0 on core_clk from cfg_clk
    reset paths: FAIL cfg_rst_n: u_clocking.u_cfg_reset_sync.u_second_stage/QN reaches u_core_control.u_settings_gate.u_cell/ENA, a clock gate's ENA at X on core_clk from cfg_clk
    reset paths: FAIL cfg_rst_n: u_clocking.u_divider_reset_sync.u_second_stage/QN reaches u_clocking.u_cfg_clock_gate.u_cell/ENA, a clock gate's ENA at 0 on core_clk from core_clk
    Error: reset_paths.tcl, 164 33 of 8053 endpoints reached by an asserted reset can sample its edge

The 33 are the three readies, the held address, data and read flops and
their three gates under ``core_rst_n``; under ``cfg_rst_n`` the settings
gate, ``coef_load``, ``unlock``, ``cfg_released``, ``cfg_running`` and the 17
sticky status flops, and the two divider gates. No other instance was found.
The 0x03 netlists add the input gap flag and the REALIGN_COUNT clear behind
the same take. On the three 0x04 netlists the check passes over 8,020
endpoints (``compact-reset-paths``, ``w256-reset-paths``, ``lp-reset-paths``).

The check's first version stopped at an AO32 of the DFT in l6's netlist,
where synthesis had folded the core reset's scan_mode term into the
datapath and the functional constraints close that arc. It now walks every
delay arc but set and clear.

The locked bench with version 0x02's and 0x03's patches and version 0x04's
ID passes on each 0x04 tree (15 of 15 items, the reset sweep included). The
0x03 trees pass the new locked bench too, as the rules allow both.

Sign-off
--------

The first sign-off run of each derivative failed only its record, because
fewer endpoints now carry the reset ports' exceptions (28 against 32:
``core_rst_n`` no longer reaches the readies or the divider gates, and now
reaches the first stage of the readies' synchronizer). The four-macro run
also failed its faults check: version 0x04's two lines in ``shama_pfb.v``
moved the planted fault ``even_lane_read`` by two lines, so it no longer
applied exactly; the fault was made again. The runs with ``--record`` then
passed::

    SIGNOFF PASS shama_pfb_1200_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS shama_pfb_1200_w256: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS shama_pfb_1200_lp: 30 passed; not applicable: antenna, rebuilt, levels, record

The own checks of each derivative then failed three times on version 0x04's
own structure, and were changed to read it as the interface states it: the
floorplan check counted eight synchronizer flops and took the falling-edge
stage for a flop without scan; the clock report found no rising edge at that
stage's clock pin; and the reset simulation judged ``cfg_clk_out`` from the
first low phase after assertion, where the divider, enabled by its toggle flop
alone, may still pass a pulse from the flop's unknown state. Version 0x04's
trees now judge it after two core_clk edges; earlier versions as before, and
the planted fault is still caught. Every own check then passed on all three.

Figures
-------

Each column gives the run and, beside it, the run that laid out the same
derivative from version 0x03. Timing, power, drop and DRC are the sign-off
command's; clock figures are the own clock report's on the final layout.

=========================  ===============  ===============  ===============  ===============  ===============  ===============
Figure                     c3 (3.1)         c2 (3.0)         w3 (4.1)         w2 (4.0)         l6 (5.1)         l5 (5.0)
=========================  ===============  ===============  ===============  ===============  ===============  ===============
Setup at SS                +6.1 ps          +6.1 ps          +6.5 ps          +6.2 ps          +6.2 ps          +6.1 ps
Hold at FF                 +9.7 ps          +10.9 ps         +8.3 ps          +6.8 ps          +9.1 ps          +6.4 ps
Power on the workload      76.13 mW         76.16 mW         75.65 mW         76.0 mW          60.85 mW         60.98 mW
Static drop, VDD           1.40%            1.40%            1.33%            1.04%            1.01%            0.93%
core_clk at SS, latest     283.3 ps         273.2 ps         280.9 ps         295.3 ps         294.2 ps         289.4 ps
core_clk skew at SS        47.5 ps          45.0 ps          44.4 ps          38.1 ps          60.8 ps          54.9 ps
cfg_clk at SS, latest      272.4 ps         262.4 ps         275.7 ps         286.5 ps         275.6 ps         276.3 ps
Placed cells               52,455           53,135           51,866           52,940           52,192           53,031
Synthesized cells          43,155           43,087           43,252           43,198           43,110           43,045
Vt: RVT, LVT, SLVT         71.8, 25.2, 3.0  74.1, 24.0, 1.9  72.5, 25.1, 2.4  72.5, 24.8, 2.7  73.4, 24.5, 2.1  73.9, 24.5, 1.5
Control path floor         14.2 ps          60 ps            29.7 ps          60 ps            27.2 ps          60 ps
Spare reach, largest       19.36 um         19.4 um          19.57 um         19.7 um          19.41 um         19.79 um
DRC, judged markers        0, 61 windows    0                0, 76 windows    0                0, 76 windows    0
=========================  ===============  ===============  ===============  ===============  ===============  ===============

Every derivative keeps 16 chains of 499 or 500 flops with the flag on a
chain, its spare groups (52, 66 and 66), its latency (12 at phase 0, 13 for
carried samples) and its pins: the compact pin order and M9 straps, and for
w3 and l6 release 2.1's abstract in size and every signal and supply pin.
l6's SRAM inputs hold +9.8 ps at FF in both modes (l5 +6.4 ps), and every
macro's clock still passes through its own gate. The placed cells fell by
680 to 1,074 against the 0x03 runs; the split of that difference by cell kind
against c2, w2 and l5 was not made, since their databases are not on this
machine.

The falling-edge stage is core_clk's latest sink at SS in c3 (283.3 ps),
since its inverter comes after the leaf. Its paths are half a period long.
Into it, from the cfg_clk synchronizer, they hold +121.6 ps at SS in l6. Out
of it, through the take logic, they set the Vt recovery's control floor: the
control paths' worst slack before the recovery was 14.2 ps (c3), 29.7 ps
(w3) and 27.2 ps (l6), against the 60 ps that the recovery keeps on every
other control path, so the recovery left them as they were. In l6 the worst
is the take into ``unlock`` at +27.2 ps, through two hold buffers that serve
``unlock``'s other inputs. A metal-only change of the take logic would have
that much setup to spend, not 60 ps.

Release 5.1 at 1.1 GHz
----------------------

``make lp-1100-signoff-command`` signs l6's layout off with the 1.1 GHz
grade's limits (``shama_pfb_lp``): the tree's func constraints and every
bench run at 909 ps, frozen against release 1.0's final layout in ports,
pins, pin order and outline::

    SIGNOFF PASS shama_pfb_lp: 30 passed; not applicable: antenna, rebuilt, levels, record

Setup holds +73.0 ps at SS and hold +9.1 ps at FF. The workload takes
55.69 mW at TT, 31.56 mW of it the SRAMs with the 1.1 GHz grade's 2.5 mW
assumed for each, and the static drop is 0.93% of VDD and 0.80% of VSS. The
frozen check finds no change of release 1.0's ports, pins, pin order or
outline, and both planted faults of the gating fail the 909 ps workload run.

Not run
-------

Further DRC draws on the three layouts (each sign-off judged one draw),
the hand-off views of 3.1, 4.1 and 5.1 (see ``release_5.1.rst``), a timing
simulation of the resets inside a capture window, and the power report by
unit of l6.
