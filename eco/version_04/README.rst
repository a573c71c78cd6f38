Version 0x04, the reset crossings
=================================

Version 0x04 is version 0x03 with its reset crossings mended and ID bits 15-8
reading 0x04. In versions 0x01 to 0x03 the asynchronously asserted output of a
reset synchronizer reaches registers, clock gates and output pins that the
same reset does not clear, so a reset that falls inside the capture window of
an edge can leave a handshake, an apply or a clear partly taken, or cut a
pulse of ``cfg_clk_out`` short. Version 0x04 lets each such receiver act on a
registered decision instead. The interface page gives the resulting rules
(sections Clocks and resets, and Versions).

Releases 3.1, 4.1 and 5.1 are the compact, four-macro and power-recovery
derivatives laid out afresh from version 0x04. Releases 1.0 to 5.0 keep the
faults.

Patches
-------

The three patches apply, in this order and with neither fuzz nor offset, to
the version 0x03 tree that each derivative makes, before the derivative's own
patches.

=================  ============================================================
Patch              What it changes
=================  ============================================================
``model.patch``    The reference model's ID version.
``bench.patch``    The ID that the ``input_gap`` test expects, and the
                   testbench notes.
``rtl.patch``      ``reset_sync``: a setting that samples the assertion as
                   well as the release, and a single stage on the falling
                   edge. ``pfb_clocking``: the AXI4-Lite readies' synchronizer
                   of ``core_rst_n`` samples its assertion, the divider gates
                   take their enable from the toggle flop alone, and a
                   falling-edge stage ``u_cfg_reset_sample`` samples the
                   cfg reset for the core. ``pfb_core_control``: the takes of
                   apply and clear read that sample. ``pfb_regs``: the
                   version byte. The constraints' comments on the resets.
=================  ============================================================

The bench is otherwise the locked bench with version 0x02's and 0x03's
patches, which checks the readies, the divided clocks and the reset sweep by
the rules of version 0x04.

What each mend does
-------------------

=======================  ==================================  ==================================
Receiver                 Versions 0x01 to 0x03               Version 0x04
=======================  ==================================  ==================================
AXI4-Lite readies and    ``port_open`` takes ``core_ready``  ``u_core_ready_sync`` samples the
the register file's      straight from a synchronizer that   assertion on cfg_clk too, so the
held address, data and   ``core_rst_n`` presets at once      readies change only on cfg_clk
read flops and gates                                         edges, low after the second edge
Core takes of apply and  ``cfg_reset_n`` ANDed into          ``u_cfg_reset_sample`` samples
clear, and everything    ``apply_take`` and ``clear_take``   ``cfg_reset_n`` on the falling
they load                                                    edge before the take edge, and
                                                             every receiver acts on that flop
Divider gates of         enable ``divider_toggle`` AND       enable ``divider_toggle`` alone,
``cfg_clk`` and          ``divider_reset_n``, which falls    so the clocks stop with whole
``cfg_clk_out``          at once                             pulses, one more at most
=======================  ==================================  ==================================

The check
---------

``make reset-paths`` walks the synthesized netlist forward from every reset
port and every synchronizer output that a reset port sets or clears, through
combinational cells, to the first register, clock gate, SRAM pin or output
port. With the reset asserted and the scan ports low it reads each endpoint's
value. An endpoint passes when it is a synchronizer flop, a register whose D
the reset holds constant on the synchronizer's own clock, a clock gate that
the reset holds open on that clock, or, under ``cfg_rst_n``, one of the
AXI4-Lite ready and valid outputs. It lists every other path and fails. The
derivatives run it as ``compact-reset-paths``, ``w256-reset-paths`` and
``lp-reset-paths``. ``make reset-paths-fault`` runs it on release 1.0's
netlist, where it must fail on the three faults above. It lists 33 endpoints there.
