# Shama-PFB

Shama-PFB is the ingest slice of one polyphase channelizer in a coherent
receive DSP. It takes eight complex 8-bit samples a cycle from the band
splitter, splits the 8.8 GSa/s sub-band into eight subcarriers with an
eight-branch polyphase filter of five taps a branch and an 8-point DFT, keeps
each subcarrier in its own 256x128 SRAM, and sends overlapping 256-sample
blocks to the equalizer on eight 64-bit lanes. It runs at 1.1 GHz (909 ps),
and in a second grade at 1.2 GHz (833 ps) for 9.6 GSa/s sub-bands, and is
hardened flat on ASAP7 as one level, `shama_pfb`, with eight
`fakeram_256x128` macros. A compact derivative of the 1.2 GHz grade fits a
slot about a fifth smaller, and a four-macro derivative keeps two subcarriers
in each of four `fakeram7_256x256` in the grade's slot. A power-recovery
respin clocks each SRAM of the grade through a gate of its own, in the same
slot. Version 0x04 of the function mends three reset crossings that every
earlier release carries, and is the version of the releases in use.

![Routed layout of run l6](doc/images/shama_pfb_1200_lp_routed.png)

The picture is the routed block of run `l6`, release 5.1, drawn by
`make lp-6_final.gds` in release 1.0's die, ports, pins and pin order. The
eight SRAMs stand in a row along the north edge with the logic in the strip
below them. The sample input is on the west edge, the lanes are on the east
edge and AXI4-Lite is at the north-west corner. The
[release notes](doc/release_notes.rst) show every other release's layout with
the run that made it.

## Releases

There are eleven releases, each signed off with its own configuration in
`signoff/`. Releases 3.1, 4.1 and 5.1 are the ones in use.

| Release | Version | Clock | Configuration | Commit | Layout | Record |
|---|---|---|---|---|---|---|
| 1.0 | 0x01 | 1.1 GHz (909 ps) | `shama_pfb` | `a9b3f3c` | run `r3`, from the RTL | [Release 1.0](runs/release_1.0.rst) |
| 1.1 | 0x02 | 1.1 GHz (909 ps) | `shama_pfb_eco` | `0384fc7` | ECO run `e6` on 1.0's layout | [Release 1.1](runs/release_1.1.rst) |
| 2.0 | 0x02 | 1.2 GHz (833 ps) | `shama_pfb_1200` | `221ecaa` | run `g1`, from the RTL, replaced by 2.1 | [Release 2.0](runs/release_2.0.rst) |
| 2.1 | 0x02 | 1.2 GHz (833 ps) | `shama_pfb_1200` | `7946aa9` | run `h1`, from the RTL | [Release 2.1](runs/release_2.1.rst) |
| 2.2 | 0x03 | 1.2 GHz (833 ps) | `shama_pfb_1200_eco` | `14346f1` | metal-only run `v1` on 2.1's layout | [Release 2.2](runs/release_2.2.rst) |
| 3.0 | 0x03 | 1.2 GHz (833 ps) | `shama_pfb_1200_compact` | `fc6a020` | compact run `c2`, from the RTL | [Release 3.0](runs/release_3.0.rst) |
| 4.0 | 0x03 | 1.2 GHz (833 ps) | `shama_pfb_1200_w256` | `c2dfde6` | run `w2` with four 256x256 SRAMs, from the RTL | [Release 4.0](runs/release_4.0.rst) |
| 5.0 | 0x03 | 1.2 GHz (833 ps) | `shama_pfb_1200_lp` | `7b66e01` | run `l5` with gated SRAM clocks, from the RTL | [Release 5.0](runs/release_5.0.rst) |
| 3.1 | 0x04 | 1.2 GHz (833 ps) | `shama_pfb_1200_compact` | `097c9d9` | compact run `c3`, from the RTL | [Releases 3.1, 4.1 and 5.1](runs/release_5.1.rst) |
| 4.1 | 0x04 | 1.2 GHz (833 ps) | `shama_pfb_1200_w256` | `097c9d9` | run `w3` with four 256x256 SRAMs, from the RTL | [Releases 3.1, 4.1 and 5.1](runs/release_5.1.rst) |
| 5.1 | 0x04 | 1.2 GHz (833 ps) and 1.1 GHz (909 ps) | `shama_pfb_1200_lp` and `shama_pfb_lp` | `097c9d9` | run `l6` with gated SRAM clocks, from the RTL | [Releases 3.1, 4.1 and 5.1](runs/release_5.1.rst) |

Releases 1.0 to 5.0 (versions 0x01 to 0x03) are left as they were, with
three faults of their reset crossings. The AXI4-Lite readies fall at the
moment `core_rst_n` is asserted, so a handshake that meets the assertion may
be taken by the master or the slave alone. `cfg_rst_n` reaches the core's
take of an apply or a STATUS clear at once, so one whose take edge meets the
assertion may be taken in part, such as new settings with old coefficients.
And `cfg_rst_n` closes the divider gates' enable at once, so `cfg_clk_out` may
give a short pulse ([interface](doc/interface.rst), section Versions).
Version 0x04 mends all three. Use release 5.1 in the slot of releases 1.0,
1.1, 2.1, 2.2 and 5.0, at either clock, release 4.1 for four 256x256 SRAMs in
that slot, and release 3.1 in the compact slot. The earlier releases were not
laid out again. This commit still builds releases 1.0 and 2.1 byte for byte,
since 5.1's sign-off at 1.1 GHz is frozen against 1.0's final layout and 4.1
and 5.1 take 2.1's slot. Releases 1.1 and 2.2 are built by their scripts at
their release commits (`0384fc7` and `14346f1`), and not from this commit,
which keeps those scripts, patches and sign-off configurations in the tree
but runs none of them. Releases 2.0, 3.0, 4.0 and 5.0 are built at their own
commits as well.

Each release up to 5.0 was built from one clean checkout at its commit by
`make signoff SIGNOFF_OPTIONS=--release` and ended in SIGNOFF PASS with every
own check passing, and its final layout came out byte for byte that of the
run in the Layout column. Releases 1.0 to 4.0 were also built by
`make handoff` in that checkout. Release 5.0's clone was lost with the
machine before its hand-off ran, and a new clone at its commit built and
checked 5.0's views, with 0 of 5,466 tables off in every view
([Release 5.0](runs/release_5.0.rst)).
The release run of 3.1, 4.1 and 5.1, from one clean clone at `097c9d9`,
signed off all eight configurations with 0 of 78 steps failed, every final
DEF byte for byte that of its run
([Releases 3.1, 4.1 and 5.1](runs/release_5.1.rst)). At `00bdde2`, which
builds six of those configurations, the same command from a clean clone
ended in SIGNOFF PASS for all six, with the final DEFs of r3, h1, c3, w3 and
l6 byte for byte
([Sign-off without releases 1.1 and 2.2](runs/signoff_five_releases.rst)).
A clean clone at `c8b6fb0` then ran `make handoff`. The views of 1.0,
2.1, 3.1 and 4.1 passed their checks in full, and 5.1's func
view at SS is off on one arc, the early table of `s_axi_rvalid`'s clock to
rise, by 2.63 ps where the check allows 1.23 ps (same record,
[integration notes](doc/integration.rst), section Accuracy of the timing
views). The RTL is frozen at commit `b164dc9` with TAPS 5, and the
outline with it ([Shama-PFB plan](doc/plan.rst), section RTL freeze). Every
later version is a set of patches that make applies to copies of the
sources. The [release notes](doc/release_notes.rst) give what each release
changes against the one it builds on.

## Targets

Each column gives the figures of the run named in its heading, which the
release run rebuilt. Release 5.1's layout is signed off at both clocks. The
figures of the earlier releases are in their records and release notes.
Every target is met.

| Target | Specification | Release 5.1 (`l6`) at 1.2 GHz | Release 5.1 (`l6`) at 1.1 GHz | Release 4.1 (`w3`, four 256x256) | Release 3.1 (`c3`, compact) | Source |
|---|---|---|---|---|---|---|
| Clock | core_clk 909 or 833 ps | 833 ps | 909 ps | 833 ps | 833 ps | sign-off period |
| Throughput | 1 frame per cycle, sustained | 1.0 frames per cycle over whole blocks | 1.0 | 1.0, also with the odd lanes alone | 1.0 | bench `test=workload` |
| Ingest latency | at most 13 cycles | 12 at phase 0, 13 for carried samples | the same | the same at the pairs | the same | latency test |
| Setup | met at SS, func and shift | +6.2 ps at SS (func) | +73.0 ps at SS (func) | +6.5 ps at SS (func) | +6.1 ps at SS (func) | sign-off slack |
| Hold | met at FF, func and shift | +9.1 ps at FF (func and shift) | +9.1 ps at FF (func and shift) | +8.3 ps at FF (func and shift) | +9.7 ps at FF (func and shift) | sign-off slack |
| Insertion delay, core_clk | 350 ps | 294.2 ps at SS, 224.0 at TT, 186.1 at FF | the same layout | 280.9 ps at SS, 208.7 at TT, 169.9 at FF | 283.3 ps at SS, 206.0 at TT, 163.3 at FF | own clock report, routed |
| Insertion delay, cfg_clk | 420 ps | 275.6 ps at SS, 200.8 at TT, 160.5 at FF | the same layout | 275.7 ps at SS, 200.1 at TT, 159.3 at FF | 272.4 ps at SS, 197.5 at TT, 156.8 at FF | own clock report, routed |
| Skew in a domain | 80 ps | 60.8 ps core_clk, 23.9 ps cfg_clk at SS | the same layout | 44.4 ps core_clk, 19.1 ps cfg_clk at SS | 47.5 ps core_clk, 16.0 ps cfg_clk at SS | own clock report, routed |
| Placed cells | about 52,000 | 52,192 with 924 spare cells (43,110 synthesized, 155 clock gates) | the same layout | 51,866 with 924 spare cells (43,252 synthesized) | 52,455 with 728 spare cells (43,155 synthesized) | sign-off placement |
| Vt census | SLVT at most 35%, RVT at least 30% | SLVT 2.1%, RVT 73.4%, LVT 24.5% | the same layout | SLVT 2.4%, RVT 72.5%, LVT 25.1% | SLVT 3.0%, RVT 71.8%, LVT 25.2% | Vt census |
| Power, workload at TT | 1.2 GHz grade at most 80 mW, 5.x at most 68 mW | 60.85 mW, an estimate, 34.5 mW of it the SRAMs | 55.69 mW, an estimate, with 2.5 mW assumed for each SRAM | 75.65 mW, an estimate, 49.4 mW of it the four SRAMs | 76.13 mW, an estimate | sign-off power |
| Outline and pins | die 1.2:1 at 52%; 5.1 and 4.1 keep 2.1's, which is 1.0's; 3.1 at 65%, 28,900 to 29,900 um2, 2.1's pin order, 1.0's M9 straps | 2.1's die, core, LEF pins and M9 straps (52.09% utilization), frozen against 2.1's final layout | frozen against 1.0's final layout | 2.1's die, core, LEF pins and M9 straps (51.92% utilization), frozen against 2.1's final layout | 186.948 x 155.790 um (1.200:1), 65.00%, 2.1's pin order, 1.0's M9 straps | sign-off frozen, own LEF checks |
| Static IR drop | 2.5% of VDD per rail | 1.01% (7.1 mV), an estimate | 0.93% (6.5 mV), an estimate | 1.33% (9.3 mV), an estimate | 1.40% (9.8 mV), an estimate | sign-off ir |
| DRC | no marker beyond a stock block's | 0 judged, on 76 of 378 windows in one draw | the same GDS | 0 judged, on 76 of 378 windows in one draw | 0 judged, on 61 of 304 windows in one draw | sign-off drc |
| Scan | 16 chains, shift at 100 MHz | 16 chains of 499 to 500 flops, the flag on a chain | the same layout | the same | the same | scan shift test |
| Spare cells | a spare of each kind within about 20 um of every logic cell | 66 groups, 924 cells, 19.4 um at most | the same layout | 66 groups, 924 cells, 19.6 um at most | 52 groups, 728 cells, 19.4 um at most | spare census |
| Reset crossings | no reset asserted at once into what it does not clear | none of 8,020 endpoints | the same netlist | none of 8,020 | none of 8,020 | `make reset-paths` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars | SIGNOFF PASS with the release bars | SIGNOFF PASS with the release bars | SIGNOFF PASS with the release bars | `make signoff SIGNOFF_OPTIONS=--release` |

The release notes name the make target of each release's own checks. The
SRAM model has typical-only timing and no layout, so paths through the SRAMs,
the power and the IR drop are estimates. The DRC deck judged a sample of the
die's windows in each draw, and the DRC row gives how many the draws reached.

## Building and sign-off

You need the tools listed in [Shama-PFB tools](tools/README.rst) (synthesis,
place and route, simulation and equivalence), OpenROAD and KLayout for
pictures and the GDS, Verilator, the ASAP7 platform of OpenROAD-flow-scripts
in `$FLOW_HOME`, and the installed sign-off command `signoff`, which judges
the block. Everything that names the synthesis, layout, simulation and
equivalence tools stands in `tools/`, so a change of tool stays in that
folder. The project writes no check of its own for what `signoff` checks.
Only SIGNOFF PASS is signed off, and a SIGNOFF PARTIAL or SIGNOFF FAIL
verdict is not.

| Command | What it does |
|---|---|
| `make ci` | the test command, which CI calls after `tools/require.sh` has found every tool: release 1.0's lint, latency test, testbench, synthesis, constraint check, equivalence, placement, floorplan and scan check, equivalence of the placed netlist, and the sign-off command's function checks and early run, then for each later configuration the lint of its sources, the sign-off command's lock, design and bench checks, and the further steps that its release notes list |
| `make signoff` | the flow, the sign-off runs and the own checks of releases 1.0, 2.1, 3.1, 4.1 and 5.1, in this order (`make signoff-1.0`, `signoff-2.1`, `signoff-3.1`, `signoff-4.1` or `signoff-5.1` for one) |
| `make handoff` | the views for chip integration of releases 1.0, 2.1, 3.1, 4.1 and 5.1, each into `handoff/` in its build folder (`make handoff-1.0`, `handoff-2.1`, `handoff-3.1`, `handoff-4.1` or `handoff-5.1` for one): GDS and LEF (`shama_pfb.gds`, `shama_pfb.lef`), Liberty of each mode at SS, TT and FF (`shama_pfb_MODE_CORNER.lib`), the netlist with scan chains and its chain report (`shama_pfb.v`, `scan_chains.txt`), SPEF (`shama_pfb.spef`), standalone SDC of each mode at each corner (`shama_pfb_MODE_CORNER.sdc`), the clock latency report and the Vt census (`clock_latency.txt`, `vt_census.txt`) |
| `make sim` | every testbench run of `design.json` in the simulator |
| `make place`, `stitch`, `cts`, `route`, `vt`, `eco`, `finish`, `gds` | one stage of release 1.0 and those before it, each into `build/shama_pfb/` |
| `make grade-STAGE`, `compact-STAGE`, `w256-STAGE`, `lp-STAGE` | one stage of release 2.1, 3.1, 4.1 or 5.1 and those before it, such as `grade-place` or `lp-6_final.gds` ([Shama-PFB layout scripts](flow/README.rst)) |

Each configuration builds into `build/` under its configuration name, such as
`build/shama_pfb_1200/` for release 2.1. Each stage reruns only when the
content of its inputs changes. `build/` holds every result and is not
committed.

`make handoff` checks each release's views against its own sign-off run,
every arc of every timing view included. From release 2.1 on it also
compares each abstract with the earlier one whose slot, pins or straps the
release keeps. Every table of every view that it builds agrees
with sign-off's timing within the check's tolerance but one: release 5.1's
func view at SS is off on the one arc that Releases names, so 5.1's
hand-off check fails on that table. Release 2.0's views, which it does not build,
keep an older miss. The
[Shama-PFB integration notes](doc/integration.rst) (section Accuracy of the
timing views) give both misses and tell you how to time them. The integration notes also tell the
top-level owner how to use the views and what differs between the releases.

Not run for any release: scan capture and ATPG (only the shift was
simulated, without timing), DRC on the windows that no draw reached (161 of
378 on 1.0's layout, 160 on 1.1's, 174 on 2.0's, 172 on 2.1's, 157 on 2.2's,
129 of 304 on 3.0's, 158 of 378 on 4.0's, 160 of 378 on 5.0's, 243 of 304
on 3.1's, 302 of 378 on 4.1's and 302 of 378 on 5.1's), any layout of the SRAM (a black
box at its LEF pins in DRC and LVS), IR drop with the top level's grid,
flat timing at a top level, and a timing simulation of a reset asserted
inside a capture window (version 0x04's reset crossings rest on the netlist
check `make reset-paths`). The sign-off command was not run at 909 ps on
releases 3.0, 3.1, 4.0 and 4.1, which are signed off at 833 ps only.

The documents are in `doc/`: the [plan](doc/plan.rst), the
[interface](doc/interface.rst), the
[integration notes](doc/integration.rst), the
[design review](doc/design_review.rst) and the
[release notes](doc/release_notes.rst). Run records are in
[`runs/`](runs/README.rst).
