Shama-PFB plan
==============

Shama-PFB is the ingest slice of one polyphase channelizer in the coherent
receive DSP. It takes eight complex samples a cycle from the band splitter,
splits the 8.8 GSa/s sub-band into eight subcarriers with an eight-branch
polyphase filter and an 8-point DFT, stores each subcarrier in its own SRAM and
reads overlapping 256-sample blocks out to the equalizer on eight lanes. It
runs at 1.1 GHz (909 ps) and is hardened flat on ASAP7 as one level,
``shama_pfb``, with eight ``fakeram_256x128`` macros. The DSP carries eight
instances, one per polarization and coarse sub-band.

What the block does at its ports and registers, bit for bit and cycle for
cycle, is in the interface page. This page gives its structure, clocking,
floorplan and budgets.

Units
-----

Every unit is one module in one file. The top instantiates them and holds no
logic of its own.

===========================  =================================================
Module                       Contents
===========================  =================================================
``pfb_ingest``               input port register for data, valid and marker
``pfb_commutator``           previous-frame register, rotation by phase, the
                             E1 to E3 valid and marker flops
``pfb_branch`` (8)           E1 sample register, delay line of TAPS-1
                             samples, Booth-recoded coefficient copies,
                             partial products and 4:2 compressor tree (E2),
                             final addition, rounding and saturation (E3)
``pfb_dft8``                 radix-2 8-point DFT, E4 to E7
``pfb_subcarrier`` (8)       output rounding (E8), pack register, SRAM, read
                             buffer and lane register
``pfb_block_control``        block sequence, marker handling, write and read
                             addresses and lane control for all eight buffers
``pfb_lane_out``             ``out_*`` port registers in one column at the
                             east edge
``pfb_core_control``         core_clk copies of phase and enables, apply and
                             clear requests, sticky status and counters
``pfb_regs``                 AXI4-Lite slave and register file on cfg_clk
``pfb_clocking``             cfg_clk divider and clock gates, reset
                             synchronizers
``sram_256x128``,            wrappers, the only modules that name kit cells
``clock_gate``,              or the macro
``reset_sync``
===========================  =================================================

The sizing parameter is ``TAPS``, taps per branch. It changes area only, never
throughput or latency, and the register map always has room for five taps.

Pipeline
--------

Edges are counted from the input port register capturing a frame.

=====  ===================  ================================================
Edge   Register             Work
=====  ===================  ================================================
0      E0                   input port register
1      E1                   rotated frame, in each branch band
2      E2                   Booth partial products of all taps, reduced to
                            carry-save form
3      E3                   final addition, rounding, saturation to 14 bits
4      E4                   DFT stage 1
5      E5                   DFT stage 2 with the trivial twiddles
6      E6                   the 2896/4096 products
7      E7                   DFT stage 3, exact 18-bit values
8      E8                   rounding and saturation to 16 bits into a pack
                            slot
11                          fourth sample of a word in its slot
12                          SRAM captures the word
=====  ===================  ================================================

At phase 0 the latency is 12. Samples that the commutator carries into the
next frame reach the SRAM at 13, so no edge is spare. Every stage register is
enabled by the valid that travels with its own data, and there are no
multicycle paths.

The E2 cone is the longest path. It is fixed in the RTL structure: the
coefficient copies hold radix-4 Booth digits, so a product of an 8-bit sample
and a 9-bit coefficient is five partial-product rows, and one tree of 4:2
compressors reduces the TAPS x 5 rows of a branch to two vectors. The final
addition has a stage of its own.

Clocks and resets
-----------------

================  ==========================================  ==========
Clock             Source                                      Period
================  ==========================================  ==========
``core_clk``      port ``core_clk``                           909 ps
``cfg_clk``       a clock gate on the core tree, enabled on   1818 ps
                  every other cycle by a toggle flop
``cfg_clk_out``   a second gate with the same enable, on the  1818 ps
                  port
``scan_clk``      port ``core_clk`` in shift mode             10 ns
================  ==========================================  ==========

cfg_clk is a generated clock with edges 1, 2 and 5 of core_clk. It shares the
core tree down to its gate, so paths between the two clocks are timed as
synchronous paths, never cut. The control fabric clocks its side of the
AXI4-Lite port from ``cfg_clk_out``, and the AXI port delays are referenced to
it. In scan_mode both gates are held open, so no clock mux is needed.

Each domain has its own reset, asserted asynchronously and released through
two-flop synchronizers. Four synchronizers serve the block: ``core_rst_n`` on
core_clk for the core, ``cfg_rst_n`` on core_clk for the toggle flop,
``cfg_rst_n`` on cfg_clk for the register file, and ``core_rst_n`` on cfg_clk
to hold the AXI readies low while the core is in reset. They are the only
flops without scan, and scan_mode holds their outputs inactive. Every other
flop takes its reset synchronously, because the kit's scan flops have no
reset pin.

There are two modes. ``func`` runs core_clk and cfg_clk with scan_en and
scan_mode low. ``shift`` runs scan_clk at 100 MHz with scan_en and scan_mode
high, through 16 chains.

Budgets
-------

=======================  =====================================================
Item                     Budget
=======================  =====================================================
Setup at SS              909 ps less 27 ps of uncertainty, 5% derate on cells
                         and nets, 10% on the SRAM's typical-only view
Hold at FF               8 ps of uncertainty
E2 logic                 882 ps less clock to output and setup of the flops
                         (about 70 ps), less 5%, about 775 ps
Input ports              410 ps outside, 472 ps inside for the port register
Output ports             365 ps outside, 517 ps inside from the port register
AXI4-Lite ports          1000 ps outside on 1818 ps, 791 ps inside
Insertion delay          350 ps on core_clk, 420 ps on cfg_clk
Skew                     80 ps in each domain, over every flop and the eight
                         SRAM clock pins
IR drop                  2.5% of VDD per rail, with 2.5 mW per SRAM (an
                         estimate)
=======================  =====================================================

Both neighbours close their port registers against the same clock root, so
the port budgets count from the mean clock arrival at the port registers and
the insertion delay cancels out of them.
