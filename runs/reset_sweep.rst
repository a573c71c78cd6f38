Reset sweep
===========

The bench run ``+test=reset_sweep +seed=11`` (with Verilator's random reset,
seed 11, and the simulator's random two-state start of the same seed) meets
an apply and a STATUS clear with each reset. ``core_rst_n`` alone,
``cfg_rst_n`` alone and both together are held low for exactly the minimum
of 4 core_clk cycles, starting in each of the 8 core_clk cycles from the edge
at which the AXI4-Lite write is presented (P) to two cycles after the core
takes the request. The slave accepts the write at P+2, performs it at P+4,
and the core takes it at P+5. That is 2 requests x 3 resets x 8 start cycles,
48 cases.

After each case the run reads ACTIVE or STATUS and checks the outcome that
the interface page gives, checks every lane sample against the model for the
settings in force, presents a read or a write in the first cycle after
release and checks that it completes, then makes a fresh apply and a fresh
clear and checks that each takes effect exactly once. A second clear is timed
so that a realignment reaches STATUS on its take edge, and the flag must
survive it, which a request taken twice would not allow.

What was open
-------------

The interface page said when the core takes an apply or a clear, but not what
a reset on the cycles around that edge does. The RTL was read for it
(``pfb_core_control``, ``pfb_regs``, ``pfb_clocking``):

- ``cfg_rst_n`` asserted before the take edge drops the request, even when the
  write has been performed, because the take is qualified by the cfg domain's
  reset. Asserted after it, the request is in force whole. The coefficient copy
  follows one edge later, and is still complete because the register file's
  clock is stopped and clears only after release.
- ``core_rst_n`` asserted after the slave has accepted the write leaves nothing
  of the request, and the write response is still given.
- A write waiting for its readies when ``core_rst_n`` falls is accepted after
  release and taken as usual.

These outcomes are acceptable to a user, since a core reset clears the core
copies anyway and ACTIVE tells whether an apply took effect after a cfg
reset. They were written into the interface page (Clocks and resets), and the
model follows them: a pending request is dropped by either reset instead of
failing the replay. No RTL change was needed.

Result
------

::

    reset_sweep: case 14 of 48: apply, cfg_rst_n after the write is performed (cycle 4): not taken, ACTIVE 00ff0201
    reset_sweep: 48 cases, 10 requests in force after the reset, 38 lost to it
    BENCH PASS

The run takes 21,427 cycles and checks 18 whole blocks (36,864 samples) and
210 register reads in full. It passed in the simulator (``make sim``, 11 of 11
runs) and in Verilator with seeds 11, 12 and 13, and the sign-off command's
design and bench checks passed with it (``--only design,bench``).

Planted faults
--------------

Each fault went into a copy of one RTL file outside ``rtl/``. The new run
failed on each of them, and the older ``test=resets`` runs passed three of
the four.

===================================  ========================================
Fault                                What the sweep printed
===================================  ========================================
The take ignores the cfg reset       ACTIVE after cfg_rst_n in cycle 4 of
                                     the request: expected 00ff0201 (not
                                     taken), seen 00ff0001
No edge detection, each request      the realignment due on the take edge
taken twice                          265 of a clear was lost, so the clear
                                     was taken again or the flag missed its
                                     ninth edge
COEF registers cleared at once by    lane mismatches in the block after
the cfg reset (partial set)          case 17
AXI readies released directly by     readies high too early, and ACTIVE
core_rst_n                           read 00000000 where 00ff0701 was due
===================================  ========================================

Not covered
-----------

An apply taken twice on two neighbouring edges loads the same values twice
and cannot be seen at the ports, so for apply "exactly once" is checked as
"taken, and not taken again after other values are staged".
