Shama-PFB interface
===================

Shama-PFB takes eight complex samples a cycle from the band splitter, filters
them in eight polyphase branches, transforms the branch outputs with an 8-point
DFT and writes each subcarrier into its own SRAM. Overlapping 256-sample blocks
are read back out to the equalizer on eight lanes. This page gives what you see
at the ports and in the registers, in enough detail to build a model of the
block and to verify it. Sizes, floorplan and clocking are in the plan.

Ports
-----

All ports are on core_clk except the AXI4-Lite port, which is on cfg_clk and
its forwarded copy ``cfg_clk_out``.

================== ===== ======= ============================================
Port               Dir   Width   Use
================== ===== ======= ============================================
``core_clk``       in    1       1.1 GHz clock, and the scan clock in shift
``core_rst_n``     in    1       core reset, active low, asynchronous assertion
``cfg_rst_n``      in    1       register file reset, active low, asynchronous
                                 assertion
``in_data``        in    128     eight complex samples, sample i in bits
                                 16i+15 to 16i, I in the low byte
``in_valid``       in    1       the frame on ``in_data`` is valid
``in_mark``        in    1       frame marker, read only with ``in_valid``
``out_data``       out   512     lane k in bits 64k+63 to 64k
``out_valid``      out   8       lane k carries two samples this cycle
``out_sob``        out   8       first cycle of a block on lane k
``cfg_clk_out``    out   1       forwarded cfg_clk for the control fabric
``s_axi_awaddr``   in    12      AXI4-Lite write address
``s_axi_awvalid``  in    1
``s_axi_awready``  out   1
``s_axi_wdata``    in    32
``s_axi_wstrb``    in    4
``s_axi_wvalid``   in    1
``s_axi_wready``   out   1
``s_axi_bresp``    out   2       always OKAY (0)
``s_axi_bvalid``   out   1
``s_axi_bready``   in    1
``s_axi_araddr``   in    12
``s_axi_arvalid``  in    1
``s_axi_arready``  out   1
``s_axi_rdata``    out   32
``s_axi_rresp``    out   2       always OKAY (0)
``s_axi_rvalid``   out   1
``s_axi_rready``   in    1
``scan_en``        in    1       scan shift enable
``scan_mode``      in    1       test mode: clock gates open, reset
                                 synchronizers held released
``scan_in``        in    16      scan chain inputs
``scan_out``       out   16      scan chain outputs, low in the RTL
================== ===== ======= ============================================

In functional operation ``scan_en`` and ``scan_mode`` are low.

Sample formats
--------------

An input sample is 16 bits, I in bits 7 to 0 and Q in bits 15 to 8, each a
two's complement integer from -128 to 127. Sample 0 of a frame is the earliest
in time.

An output sample is 32 bits, I in bits 15 to 0 and Q in bits 31 to 16, each a
two's complement integer from -32768 to 32767. A lane carries two samples a
cycle, the earlier one in bits 31 to 0 of the lane.

Signal processing
-----------------

The input stream is s[n], where sample i of the t-th valid frame is
s[8t + i]. Only frames with ``in_valid`` high and the applied ingest enable
set are part of the stream. Frames outside the stream are dropped. They change
no stream state (delay lines, previous-frame register, sample count) and pass
down the pipeline as empty slots, so every edge count on this page runs from a
frame's own capture, whatever slots come between.

Commutator
~~~~~~~~~~

With the applied phase ph (0 to 7), the rotated frame t is

    r_t[j] = s[8t + j - ph],  j = 0 .. 7

so for j < ph the sample is carried from the previous valid frame. Branch p
takes sample 7 - p of the rotated frame, u_t[p] = r_t[7 - p]. The
previous-frame register starts from zero after a core reset, so s[n] for
n < 0 is zero.

Branch filters
~~~~~~~~~~~~~~

Each branch is a real FIR filter of TAPS taps. Coefficient h[8k + p] is tap k
of branch p, a 9-bit two's complement integer. For each of I and Q:

    acc_t[p] = sum over k = 0 .. TAPS-1 of h[8k + p] * u_(t-k)[p]

The products and the sum are exact. The delay line starts from zero after a
core reset. The branch output is

    y_t[p] = sat14((acc_t[p] + 8) >> 4)

where >> is an arithmetic shift (floor) and sat14 clamps to -8192 .. 8191.
Clamping either of I or Q of branch p sets the branch's saturation flag.

DFT
~~~

The DFT is the forward 8-point transform X[m] = sum over p of y[p] W^(pm),
W = e^(-j 2 pi / 8), computed as radix-2 decimation in time. All sums below
are exact and complex, and -j(a + jb) = b - ja.

Stage 1, for q = 0 .. 3:

    a[q] = y[q] + y[q + 4]
    b[q] = y[q] - y[q + 4]

Stage 2, with the even half E from q = 0, 2 and the odd half O from q = 1, 3:

    E[0] = a[0] + a[2]      E[2] = a[0] - a[2]
    E[1] = b[0] - j b[2]    E[3] = b[0] + j b[2]
    O[0] = a[1] + a[3]      O[2] = a[1] - a[3]
    O[1] = b[1] - j b[3]    O[3] = b[1] + j b[3]

Twiddles. The 0.7071 product of an integer v is c(v) = (v * 2896 + 2048) >> 12.
For m = 1 and 3, let cr = c(Re O[m]) and ci = c(Im O[m]):

    T[0] = O[0]
    T[1] = (cr + ci) + j (ci - cr)
    T[2] = -j O[2]
    T[3] = (ci - cr) + j (-cr - ci)

Stage 3, for m = 0 .. 3:

    X[m]     = E[m] + T[m]
    X[m + 4] = E[m] - T[m]

Output rounding: Z[m] = sat16((X[m] + 1) >> 1), clamping each of I and Q to
-32768 .. 32767. Clamping sets the saturation flag of the subcarrier that
Z[m] feeds.

Subcarriers
~~~~~~~~~~~

Subcarrier k is centred at +k x 1.1 GHz of the sub-band (subcarriers 5 to 7
are the negative frequencies -3 to -1 x 1.1 GHz). With the branch order above,
the forward DFT puts a tone of subcarrier k on output (8 - k) mod 8, so

    subcarrier k = Z[(8 - k) mod 8]

and lane k carries subcarrier k. With equal branch gains (the sum of
h[8k + p] over k the same for every p), a tone s[n] = A e^(+j 2 pi k n / 8)
leaves on lane k alone, up to the rounding of its samples.

Block sequence
--------------

Each valid frame gives one sample to every subcarrier. The samples of all
eight subcarriers are numbered together, from 0 at the start of a sequence.
Block b of a sequence holds samples 192b to 192b + 255, so each block repeats
the last 64 samples of the one before.

A sequence starts at the sample whose frame carries ``in_mark``:

- After a core reset, and after every change of the applied ingest enable,
  the block sequence is unlocked. Samples are discarded until one whose frame
  carries the marker arrives. That sample is sample 0. An unlock by apply
  takes effect in stream order: samples of frames captured before the first
  frame with the new settings still belong to the old sequence and may still
  complete its word or block.
- A marker on sample n of a running sequence, with n mod 192 = 0, changes
  nothing.
- A marker on any other sample restarts the sequence there. The partial SRAM
  word is dropped, the realignment flag is set and the realignment counter
  counts.

A restart does not disturb a block that is already being read, which finishes
with the samples it had. A block counts as being read from the edge at which
the SRAM captures its last word. The SRAM write address runs on across a restart, so
the new sequence never overwrites the block being read.

Each subcarrier's SRAM holds four samples a word, the earliest in bits 31 to
0. A word is written when its fourth sample arrives. Only core reset sets the
write address to zero.

In release 4.0 two subcarriers share one 256-word by 256-bit SRAM. SRAM k
holds subcarrier 2k's word in bits 127 to 0 and subcarrier 2k+1's word in bits
255 to 128, each laid out as above. Both halves are written on the same edge
at the same address, and both are read together, whatever the lane enables.

Lane output
-----------

A block is ready when its last word is written to the SRAM. Let W be the
edge at which the SRAM captures that word. The block's lane output reaches
the port exactly 7 cycles later, at edge W + 7,
and runs 128 consecutive cycles with ``out_valid`` high, two samples a cycle in
order. ``out_sob`` is high with ``out_valid`` on the first of them. With valid
frames back to back from the marker on, the first ``out_sob`` of a sequence is
at the port 271 cycles after the edge at which the input port register
captures the marker frame, and every later one 192 cycles after the one before.

A lane's enable is sampled when its block starts and is held until the block
ends. The block whose first cycle reaches the port at edge W + 7 uses the
applied lane enables as they stand after edge W + 4. A lane whose enable was
clear then stays idle for that block.
``out_data`` is zero in every cycle in which ``out_valid`` is low. All eight
lanes start their blocks on the same cycle.

Latency
-------

Latency is counted from the edge at which the input port register captures a
frame to the edge at which the SRAM captures the word that holds one of its
samples, for the first sample of a word, with frames back to back. It is 12
cycles at phase 0. At any other phase the ph samples that the commutator
carries into the next frame reach the SRAM at 13. It never exceeds 13.

Throughput is one frame per cycle, sustained, with every block sent on every
enabled lane.

Clocks and resets
-----------------

cfg_clk is core_clk divided by two inside the block. Its rising edges fall on
every other rising edge of core_clk, and ``cfg_clk_out`` carries the same
edges to the control fabric, which clocks its side of the AXI4-Lite port from
it. A cfg_clk edge is also a core_clk edge, called a shared edge below.

===============  ================================================  ==========
Reset            What it clears                                    Minimum
===============  ================================================  ==========
``core_rst_n``   pipeline, delay lines, previous-frame register,   4 core_clk
                 block sequence and write address, lanes, the      cycles
                 core copies of coefficients, phase and enables,
                 sticky status and counters
``cfg_rst_n``    AXI4-Lite slave and the register file, and stops  4 core_clk
                 cfg_clk while it is low                           cycles
===============  ================================================  ==========

Both resets are asserted asynchronously and released through synchronizers.
Neither touches the SRAM contents. This section gives version 0x04's timing,
and Versions gives what versions 0x01 to 0x03 do instead.

- ``core_rst_n`` alone. The datapath and lanes go idle on the first core_clk
  edge after assertion (``out_valid``, ``out_sob`` and ``out_data`` low, since
  the port registers take the reset synchronously) and stay so while the reset
  is low and for 2 cycles after release.
  The register file keeps its contents. The AXI4-Lite readies
  (``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``) change only on
  cfg_clk edges. They may take a transfer on the first two cfg_clk edges
  after assertion, are low after the second, and stay low until the second
  cfg_clk edge after release. A transfer taken on those first two edges
  counts as taken before the reset: a write is performed and answered, and
  its apply or clear has no effect. So the AXI4-Lite port, read at its own
  clock, accepts no transfer once its first two edges of the reset have
  passed. A read or write response already due is still given. A read whose
  data is loaded within two core_clk cycles after assertion returns STATUS,
  REALIGN_COUNT, BLOCK_COUNT and ACTIVE undefined. After release the core
  copies are zero, so the core runs with ingest disabled until the next apply.
- ``cfg_rst_n`` alone. cfg_clk stops, and it and ``cfg_clk_out`` may give one
  more whole edge, on the first or second core_clk edge after assertion, and
  none after that. Every AXI4-Lite ready and valid output goes low at once.
  The core keeps streaming on the copies it holds. After release the first
  cfg_clk edge comes on the fourth core_clk edge, the register file clears on
  the first two cfg_clk edges, and the readies rise after them, at most
  8 core_clk cycles after release. While the cfg domain is in reset the core
  takes no apply or clear request from it.
- Both together. Each does as above.

An AXI4-Lite transfer can be presented in the first cycle after either reset
ends. It is accepted when the readies rise.

An apply or a STATUS clear that meets a reset is taken in full or not at all.
Its request is due on the core_clk edge after the cfg_clk edge at which the
write is performed (see Timing of apply and clear).

- ``cfg_rst_n`` asserted at least half a core_clk period before that edge
  drops the request, even when the write has been performed. Asserted after
  the edge, it leaves the request taken, coefficients included. Asserted in
  between, it does either, in full. A response that the master has not taken
  before the reset is lost, so read ACTIVE after the reset to learn whether an
  apply took effect.
- ``core_rst_n`` asserted after the slave has accepted the write leaves
  nothing of the request after release, whether or not the core took it
  first. The register file still performs the write and the response is still
  given, so writing CONTROL with bit 31 set after release applies the staged
  settings. A write that is still waiting for its readies when ``core_rst_n``
  is asserted is either taken on the first two cfg_clk edges after assertion,
  and then counts as taken before the reset, or accepted after release and
  taken as usual.
- With both resets together, no request in progress is in force after
  release.

AXI4-Lite
---------

The slave follows AXI4-Lite with 12-bit addresses and 32-bit data. Address
bits 1 and 0 are ignored. ``s_axi_wstrb`` selects the bytes written. Every
response is OKAY. Addresses not in the map read as zero and ignore writes.

A write's address and data may arrive in either order or together. The slave
holds each until it has both, then performs the write on the next cfg_clk edge
and raises ``s_axi_bvalid`` on the edge after that. It accepts no new address
or data until the response has been taken. A read address is held, and
``s_axi_rdata`` and ``s_axi_rvalid`` are loaded on the next cfg_clk edge from
the registers as they are before that edge. No new read address is taken until
the data has been taken.

Outside resets, each ready is high whenever its channel is free: all three
while the slave is idle, the write readies again from the edge at which the
write response is taken, and ``s_axi_arready`` from the edge at which the read
data is taken, so the next transfer is taken on the following cfg_clk edge at
the earliest.

Register map
~~~~~~~~~~~~

=========  ==============  ====  =============================================
Offset     Name            Type  Contents
=========  ==============  ====  =============================================
0x000      ID              RO    bits 31-16 0x5046, bits 15-8 version (0x01
                                 to 0x04, see Versions), bits 7-0 TAPS
0x004      CONTROL         RW    bit 0 ingest enable, bits 10-8 phase,
                                 bits 23-16 lane enables, bit 31 apply
                                 (write 1, reads 0)
0x008      STATUS          W1C   bits 7-0 branch saturation, bits 15-8
                                 subcarrier saturation, bit 16 realignment,
                                 bit 17 input gap (from version 0x03, reads
                                 0 before); bit 31 (RO) block sequence locked
0x00C      REALIGN_COUNT   RO    realignments, 16 bits, wraps
0x010      BLOCK_COUNT     RO    blocks started on the lanes, 32 bits, wraps,
                                 counted on the edge at which a block's first
                                 cycle reaches the port
0x014      ACTIVE          RO    the applied settings, in the layout of
                                 CONTROL, bit 31 zero
0x100 +    COEF[i]         RW    h[i] for i = 0 .. 39 in bits 8-0, read back
4i                               sign-extended to 32 bits
=========  ==============  ====  =============================================

Bits that the table does not list read as 0 and ignore writes.

COEF[i] for i of 8 x TAPS or more reads as zero and ignores writes. The map
has room for five taps whatever TAPS is.

CONTROL and COEF hold staged values. Writing CONTROL with bit 31 set applies
them: coefficients, phase, ingest enable and lane enables are copied into the
core at once, taking the fields of that same write.

Timing of apply and clear. Let A be the cfg_clk edge at which a write is
performed. Its apply or its STATUS clear is taken by the core on the core_clk
edge after A, and the write response rises on the next shared edge, so the
core has always taken the request before the response is given, unless a
reset comes between them (see Clocks and resets).

- The first frame that uses the new settings is the frame that the input port
  register captures on the core_clk edge after A. Every earlier frame uses the
  old settings in full.
- A STATUS clear takes the bits written as 1 away on the core_clk edge after
  A. A flag whose event comes on that same edge stays set.
- A read loaded on edge A returns every register as it was before A.
- Counters and flags change on core_clk, so a read returns their values as of
  the core_clk edge before the read data is loaded.
- A write and a read of one register in one cycle: the read returns the old
  value.

The applied settings and the core's status are cleared only by
``core_rst_n``.

Status flags
~~~~~~~~~~~~

================  ============================================================
Flag              Set by
================  ============================================================
branch sat p      clamping in the branch output of branch p for a stream frame
subcarrier sat k  clamping in the output rounding of a sample of
                  subcarrier k that is taken into a word of its buffer,
                  also a partial word that a restart or unlock then drops
realignment       a marker that restarts a running sequence
input gap         an empty slot while the block sequence is locked (from
                  version 0x03, see below)
locked            level: the block sequence has found its marker
================  ============================================================

With frames back to back, a branch flag is set on the fourth core_clk edge
after the input port register captures the frame, and a subcarrier flag and
the realignment flag on the ninth. The input gap flag is set on the eighth
core_clk edge after the input port register captures the empty slot. The
locked bit rises on the eighth core_clk edge after the input port register
captures the marker frame that starts a sequence, and an apply that changes
the ingest enable clears it on the eighth core_clk edge after the edge that
takes the apply, unless the frame captured on that edge is a stream frame with
a marker.

Every core_clk cycle brings one frame slot to the input port register, and a
slot is empty when ``in_valid`` is low on the edge that captures it. Slots are
judged in stream order, where markers are judged, so a slot is judged against
the sequence as the frames captured before it left it. An empty slot sets the
input gap flag only while the sequence is locked. These slots never set it:

- slots before the first marker after a core reset, and every slot of an
  unlocked sequence before its next marker
- slots while the applied ingest enable is clear, since the sequence is
  unlocked then
- the first slot captured with the settings of an apply that changes the
  ingest enable (the slot captured on the core_clk edge after A), and every
  later slot until the next marker

An apply that leaves the ingest enable as it is does not unlock the
sequence, so gaps around it are flagged as usual. BLOCK_COUNT counts every block that starts,
whether or not any lane is enabled for it.

Scan
----

In shift mode ``scan_en`` and ``scan_mode`` are high and ``core_clk`` runs at
100 MHz. Neither reset acts while ``scan_mode`` is high. There are 16 chains from ``scan_in[c]`` to ``scan_out[c]``. The scan
flops' outputs are inverted along a chain, so a chain of odd length inverts the
pattern. The chain lengths and their inversion are listed in the scan report
of the final netlist.

Versions
--------

ID bits 15-8 give the version of the block. Version 0x01 is release 1.0, and
version 0x02 changes REALIGN_COUNT alone, so that the control software can
judge the band splitter's framing from it without a core reset, which would
stop the stream. Version 0x03 adds the input gap flag to version 0x02, and
version 0x04 mends the reset crossings of version 0x03. The rest of this page
describes version 0x01, but for the reset timing of Clocks and resets, which
is version 0x04's, and it holds for the other versions in all but what the
tables below list.

======================  ============================  ============================
Behaviour               Version 0x01                  Version 0x02
======================  ============================  ============================
ID bits 15-8            0x01                          0x02
REALIGN_COUNT at        wraps to 0 on the next        stays at 0xFFFF
0xFFFF                  realignment
STATUS write with       clears the realignment flag   clears the realignment flag
bit 16 set                                            and REALIGN_COUNT
REALIGN_COUNT cleared   only by ``core_rst_n``        by ``core_rst_n`` and by a
                                                      STATUS write with bit 16 set
======================  ============================  ============================

Version 0x01 counts modulo 65,536, so a burst of 65,536 restarts reads as
none. In version 0x02 any number from 65,535 on reads as 0xFFFF. A STATUS
write with bit 16 set clears the count on the core_clk edge that clears the
flag, under the same rules (see Timing of apply and clear, and Clocks and
resets). A realignment on that edge leaves the count at 1, just as it leaves
the flag set. A clear that meets a reset is taken in full or not at all, so
the count and the flag are cleared together or kept together. A STATUS write
without bit 16, or with bit 16 in a byte whose strobe is low, leaves the count
as it is.

Version 0x03 is version 0x02 with STATUS bit 17, the input gap flag, and ID
bits 15-8 reading 0x03. The equalizer's overlap-save needs an unbroken stream
of one frame a cycle. A band splitter that drops frames keeps the marker grid,
because samples are numbered by valid frames, so neither the realignment flag
nor the locked bit shows the loss. The input gap flag does.

======================  ============================  ============================
Behaviour               Version 0x02                  Version 0x03
======================  ============================  ============================
ID bits 15-8            0x02                          0x03
STATUS bit 17           reads 0, writes ignored       input gap flag, W1C
======================  ============================  ============================

The flag follows the rules of the other flags. It is set on the eighth
core_clk edge after the input port register captures an empty slot that is
judged while the sequence is locked (see Status flags). A STATUS write with bit
17 set under ``s_axi_wstrb[2]`` clears it on the core_clk edge after A (see
Timing of apply and clear), and an empty slot whose set edge is that same edge
keeps it set. A STATUS write without bit 17, or with bit 17 while
``s_axi_wstrb[2]`` is low, leaves it as it is. ``core_rst_n`` clears it, and a
clear that meets a reset is taken in full or not at all. A read returns it as
of the core_clk edge before the read data is loaded, as for every flag. The
ports, clocks, modes, register offsets, latency and throughput are those of
version 0x02.

Version 0x04 is version 0x03 with ID bits 15-8 reading 0x04 and the reset
timing of Clocks and resets. In versions 0x01 to 0x03 a reset acts on some
receivers that it does not clear at the moment it is asserted, so one that
falls within a few picoseconds of a clock edge has no defined outcome there:

=======================  ===================================  ==========================
Behaviour                Versions 0x01 to 0x03                Version 0x04
=======================  ===================================  ==========================
ID bits 15-8             0x01, 0x02 or 0x03                   0x04
AXI4-Lite readies        low at once, asynchronously; a       low after the second
after ``core_rst_n``     handshake that meets the assertion   cfg_clk edge; a transfer
                         may be taken by one side alone       taken before then counts
                                                              as taken before the reset
cfg_clk and              stop at once; a pulse that meets     may give one more whole
``cfg_clk_out`` after    the assertion may be cut short, or   edge on the first or
``cfg_rst_n``            reach one clock and not the other    second core_clk edge
Apply and clear against  dropped when asserted before the     dropped when asserted at
``cfg_rst_n``            take edge; within its capture        least half a period
                         window the settings, coefficients,   before it, taken when
                         flags and counts may each take or    after it, either in full
                         drop the request on their own        in between
=======================  ===================================  ==========================

The ports, clocks, modes, registers, latency and throughput are those of
version 0x03.

Grades
------

The block comes in two speed grades. The 1.1 GHz grade is releases 1.0 and
1.1. The 1.2 GHz grade is version 0x02, the function of release 1.1, run at
833 ps and laid out afresh from the RTL in release 1.0's die (releases 2.0
and 2.1), version 0x03 in release 2.2, which changes release 2.1's metal
and vias alone, and in the derivatives 3.0, 4.0 and 5.0, and version 0x04 in
their successors 3.1, 4.1 and 5.1. Both grades have the same ports, pins and pin order, so you can place either grade in the same slot of
the chip floorplan. The budgets below are the limits of each grade's sign-off
configuration, and measured figures name the run that gave them.

=================  ========================  ========================
Clock              1.1 GHz grade             1.2 GHz grade
=================  ========================  ========================
``core_clk``       909 ps (1.1 GHz)          833 ps (1.2 GHz)
``cfg_clk``        1,818 ps (550 MHz)        1,666 ps (600 MHz)
``cfg_clk_out``    1,818 ps                  1,666 ps
``scan_clk``       10 ns (100 MHz)           10 ns (100 MHz)
=================  ========================  ========================

The block takes one frame of eight samples a core_clk cycle, so the 1.1 GHz
grade serves an 8.8 GSa/s sub-band and the 1.2 GHz grade a 9.6 GSa/s one. The
subcarriers are spaced at the core_clk frequency. Where this page gives
1.1 GHz (the ``core_clk`` port and the subcarrier centres), read 1.2 GHz for
the 1.2 GHz grade. Scan shift runs at 100 MHz through the same 16 chains in
both grades.

Port budgets
~~~~~~~~~~~~

The neighbours keep the delays they have at 1.1 GHz, so the shorter period
comes out of the block's share alone. Each budget is counted from the mean
clock arrival at the port registers (the AXI4-Lite budgets from
``cfg_clk_out``), and the share inside the block is the period less the
outside delay and the 27 ps setup uncertainty. Hold is checked with 8 ps of
uncertainty in both grades.

=====================  ==========================  ==========================
Interface              1.1 GHz grade               1.2 GHz grade
=====================  ==========================  ==========================
``in_*``               410 ps outside, 472 ps      410 ps outside, 396 ps
                       inside to the port          inside to the port
                       register                    register
``out_*``              365 ps outside, 517 ps      365 ps outside, 441 ps
                       inside from the port        inside from the port
                       register                    register
``s_axi_*``            1,000 ps outside, 791 ps    1,000 ps outside, 639 ps
                       inside, of 1,818 ps         inside, of 1,666 ps
resets and scan        364 ps outside, 518 ps      333 ps outside, 473 ps
ports, func            inside (40% of core_clk)    inside (40% of core_clk)
every port, shift      4 ns of 10 ns               4 ns of 10 ns
=====================  ==========================  ==========================

The control fabric must close its side of the AXI4-Lite port at 600 MHz
against ``cfg_clk_out`` for the 1.2 GHz grade.

Power
~~~~~

=============================  =========================  ==================
Figure                         1.1 GHz grade              1.2 GHz grade
=============================  =========================  ==================
Power on the workload at TT    69.0 mW (run r3)           76.0 mW (run h1),
                                                          at most 80 mW
SRAM power assumed             2.5 mW each                2.75 mW each
Static IR drop per rail        1.35% (run r3), at most    1.31% (run h1), at
                               2.5%                       most 2.5%
=============================  =========================  ==================

The SRAMs take 45.1 mW of run r3's 69.0 mW, which is the assumed figure of
each SRAM plus the access energy of its Liberty view. Both grades' power and
IR drop therefore rest on the assumed SRAM power. The plan derives the 1.2 GHz
grade's limit (section The 1.2 GHz grade).

What stays and what differs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Latency, reset minimums and the other delays on this page are counted in
cycles, so their length in ns scales with the period. The latency of 12
cycles at phase 0, for example, is 10.9 ns in the 1.1 GHz grade and 10.0 ns
in the 1.2 GHz grade.

====================  ==============================  ==========================
Item                  1.1 GHz grade                   1.2 GHz grade
====================  ==============================  ==========================
Function              version 0x01 (release 1.0) or   version 0x02 (releases 2.0
                      0x02 (release 1.1)              and 2.1), 0x03 (releases
                                                      2.2, 3.0, 4.0 and 5.0) or
                                                      0x04 (releases 3.1, 4.1
                                                      and 5.1), cycle for cycle
ID register           0x50460105 or 0x50460205        0x50460205, 0x50460305 or
                                                      0x50460405
Latency               12 cycles at phase 0, 13 for    the same
                      carried samples
Throughput            one frame per cycle             the same
Register map          as above                        the same
Reset minimums        4 core_clk cycles each          the same
Ports and pins        names, widths, places, order    the same
Die                   208.656 by 173.88 um            the same
Signal layers         M1 to M7, M8 and M9 for supply  the same
Layout                release 1.0's, with the ECO of  its own placement, macro
                      release 1.1                     placement and clock tree
====================  ==============================  ==========================

The ID register does not tell releases 2.0 and 2.1 from release 1.1, because
all three read version 0x02. The modes, clock names and port names are the same,
so a testbench written for release 1.1 serves the 1.2 GHz grade once its
clock runs at 833 ps.

Releases 3.0 and 3.1, the compact derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.0 is the 1.2 GHz grade in a die about a fifth smaller, 186.948 by
155.790 um (1.2:1). It is version 0x03 (ID 0x50460305) with the 1.2 GHz
grade's clocks and port budgets. Release 3.1 is the same derivative laid out
afresh from version 0x04 (ID 0x50460405), with the same die, ports and pins. Its ports keep release 2.1's names, widths,
directions and edges, and their order along each edge, so only the pin
positions and pitch change. Positions below are measured along the edge from
the die's south-west corner, and the pitch is the mean step between
neighbouring pins, which alternate between the two layers given.

=====  ======================  ======  ====================  ====================
Edge   Ports                   Layers  Release 2.1           Release 3.0
=====  ======================  ======  ====================  ====================
West   ``in_*`` (130)          M4, M6  2.2 to 87.7 um,       2.2 to 68.3 um,
                                       0.658 um a pin        0.508 um a pin
East   ``out_*`` (528)         M4, M6  2.2 to 87.7 um,       2.2 to 68.3 um,
                                       0.162 um a pin        0.125 um a pin
North  ``s_axi_*`` and         M5, M7  2.2 to 22.7 um,       the same
       ``cfg_clk_out`` (107)           0.192 um a pin
South  clocks, resets and      M5, M7  centred on 103.7 um,  centred on 94.0 um,
       scan (37)                       0.576 um a pin        0.576 um a pin
=====  ======================  ======  ====================  ====================

On the east edge, pins of one layer stand 0.25 um apart (0.32 um in release
2.1). The M9 supply pins keep release 1.0's pitch (23.76 um), width and
offset from the die's south-west corner, and the smaller die holds 15 of
them instead of 17. A mesh that you draw for release 1.0 therefore meets
release 3.0's straps as well.

Releases 4.0 and 4.1, the four-macro derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 4.0 is the 1.2 GHz grade with four ``fakeram7_256x256`` SRAMs in
place of the eight ``fakeram_256x128``. It is version 0x03 (ID 0x50460305),
and release 4.1, laid out afresh, is version 0x04 (ID 0x50460405). Both have
the 1.2 GHz grade's clocks and port budgets, and every port keeps
release 2.1's name, layer, position and shape, so nothing differs at the
pins. The word layout is given under Block sequence. The SRAMs are these
instances, which the latency test and the flow find by name:

====================================  ===========  ==========================
Instance                              Macro        Subcarriers, bits
====================================  ===========  ==========================
``sram_pair[0].u_sram.u_macro``       SRAM 0       0 in 127-0, 1 in 255-128
``sram_pair[1].u_sram.u_macro``       SRAM 1       2 in 127-0, 3 in 255-128
``sram_pair[2].u_sram.u_macro``       SRAM 2       4 in 127-0, 5 in 255-128
``sram_pair[3].u_sram.u_macro``       SRAM 3       6 in 127-0, 7 in 255-128
====================================  ===========  ==========================

All four take one chip enable, write strobe and address, from the block
control. The latency, lane output and status behaviour is that of version
0x03, or 0x04 in release 4.1.

Releases 5.0 and 5.1, the power-recovery respin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 5.0 is the 1.2 GHz grade with release 2.1's eight
``fakeram_256x128`` SRAMs, each clocked through a clock gate of its own. It
is version 0x03 (ID 0x50460305), and release 5.1, laid out afresh, is version
0x04 (ID 0x50460405). Both have the 1.2 GHz grade's clocks and port budgets.
Nothing changes at the ports: every port keeps release 2.1's name, layer,
position and shape, and the function is that of the version cycle for cycle.

The gate stands in the SRAM wrapper. It is enabled by the wrapper's chip
enable, the registered ``sram_enable`` of the block control that the macro's
``ce_in`` also takes, so an edge reaches the macro only when the macro is
enabled on that edge. ``scan_en`` is its test enable and opens it in shift
mode. The flow finds the gates and their leaf buffers by these names:

===========================================================  ========================
Instance                                                     Cell
===========================================================  ========================
``subcarrier[k].u_subcarrier.u_sram.u_macro``                the SRAM, as before
``subcarrier[k].u_subcarrier.u_sram.u_clock_gate.u_cell``    ``ICGx1_ASAP7_75t_R``
``sram_clock_leaf_k``                                        the leaf buffer between
                                                             gate and macro
===========================================================  ========================

The leaf buffers are numbered in the order of the macros in the layout, which
is the order of k.
