Version 0x03 of the 1.2 GHz grade
=================================

Version 0x03 adds STATUS bit 17, the input gap flag, to version 0x02 and
reads 0x03 in ID bits 15-8. The interface page specifies it (sections Status
flags and Versions). Release 2.2 makes the change on release 2.1's routed
database in metal and vias alone, from the spare cells that 2.1 carries in its
base layers, so 2.1's RTL, tree and scripts stay as they are and make still
rebuilds 2.1 byte for byte.

Patches
-------

The three patches apply, in this order and with neither fuzz nor offset, to a
copy of the grade's tree (``build/grade_1200/tree/``) in
``build/grade_1200_v03/tree/``.

=================  ============================================================
Patch              What it changes
=================  ============================================================
``model.patch``    The reference model: ID version 0x03, and STATUS bit 17 set
                   on the eighth edge after an empty slot that is judged while
                   the sequence is locked, cleared as the other flags.
``bench.patch``    The testbench: the ID from the model, bit 17 compared on
                   every STATUS read, the directed test ``input_gap``, its run
                   in the design description, and the testbench notes.
``rtl.patch``      ``pfb_block_control``: the ``gap`` term, an empty E7 slot of
                   a running sequence. ``pfb_core_control``: the flag
                   register ``input_gap``, a plain flop on the free-running
                   clock that holds itself. ``pfb_regs``: the clear bit from
                   the held write data and strobe, bit 17 of the STATUS read
                   value and the version byte.
=================  ============================================================

The model and bench patches were written from the specification alone, before
the RTL patch and apart from it. The RTL patch and the netlist change were
written together, so that equivalence holds register by register.

Netlist change
--------------

``netlist.tcl`` is the edit file of the metal-only ECO stage
(``flow/eco_metal.tcl``). It finds every net that it taps by the cell that
drives it in release 2.1's database and fails if a load is not where it
expects one. It uses 13 spares:

=============  ==============================  ================================
Group          Spares                          Function
=============  ==============================  ================================
57, beside     ``flop_0``                      the flag, storing it true
the E7         ``nand2_0`` (LVT)               set term, ``~valid_e7 & running``
registers      ``inv_0``, ``nand2_1``,         hold term and next state,
               ``oai22_0``                     ``~reset & (set | hold)``
               ``buf_0``                       the flag to the register file
51, beside     ``nor2_0``, ``inv_0``,          clear term, the held write data
the register   ``nand2_0``, ``buf_0``          bit 17 and byte 2 strobe with
file                                           the core's take of the clear
               ``nor2_1``, ``xor2_0``          STATUS read of bit 17
50             ``xor2_0``                      ID bit 8
=============  ==============================  ================================

The set term taps the release's ``running`` net, which already holds
``locked_state & ~unlock_delay[6]``, and the QN of ``valid_e7``. It leaves
``locked_state``'s own net alone, since that net carries the block control's
worst path. The read terms go in through an XOR, because with the register
selected the bit's old term is zero, so the XOR adds the new term as an OR
would. The flag takes over chain 5's hop from ``u_dft8.x0_e7[2]`` through
hold buffer ``hold9774`` to a pack slot flop of subcarrier 2, so chain 5
grows from 499 to 500 flops. Synthesis of the 0x03 tree names the flag's
register ``spare_g57_flop_0``, as the layout does.

Make targets
------------

``eco/version_03.mk`` holds these targets. The Makefile of this commit does
not include it, since release 2.2 is built at its own commit (README,
Releases), and takes the patch list of version 0x03 from ``eco/versions.mk``.

=========================  ====================================================
Target                     What it does
=========================  ====================================================
``v03-tree``               The tree and ``build/grade_1200_v03/design.json``.
``v03-lint``               The ``lint`` target on the tree's RTL.
``v03-latency``            The latency test of the tree's RTL.
``v03-signoff-bench``      The sign-off command's lock, design and bench checks
                           of ``signoff/shama_pfb_1200_eco.toml``.
``v03-synth``              Synthesis of the tree with the grade's script, and
                           the netlist with the flag named as its spare, which
                           equivalence reads.
``v03-layout``             The metal-only ECO stage on release 2.1's final
                           database, then the netlist, chain report,
                           extraction, routed timing and GDS, in
                           ``build/shama_pfb_1200_eco/``.
``v03-paths``              Every endpoint that a tapped net feeds, with its
                           slack before and after the change, each mode at SS
                           and FF.
``v03-bounds``             Holds the configuration's goals to the bounds that
                           ``scripts/metal_bounds.py`` derives from the edits.
``v03-spare-census``       The spare census with the spares in use listed.
``v03-base-layers``        2.2's GDS against 2.1's below M1, with two planted
                           faults.
``v03-signoff-command``    The sign-off run of release 2.2.
``handoff-2.2``            The views of release 2.2, and its LEF against 2.1's.
=========================  ====================================================

At that commit ``make signoff-2.2`` runs the sign-off and every own check of
the release.
The record of the change, with its figures, is ``runs/release_2.2.rst``.
