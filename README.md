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
slot.

![Routed layout of run h1](doc/images/shama_pfb_1200_routed.png)

The picture is the routed block of run `h1`, the 1.2 GHz grade's layout of
release 2.1, drawn by `make grade-6_final.gds` in release 1.0's die, ports,
pins and pin order. The eight SRAMs stand in a row along the north edge with
the logic in the strip below them. The sample input is on the west edge, the
lanes are on the east edge and AXI4-Lite is at the north-west corner. The [release notes](doc/release_notes.rst) show every other release's
layout with the run that made it.

## Releases

There are eight releases, each signed off with its own configuration in
`signoff/`.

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

Each release was built from a clean checkout by
`make signoff SIGNOFF_OPTIONS=--release` and ended in SIGNOFF PASS with every
own check passing, and releases 1.0 to 4.0 also by `make handoff`. Release
5.0's release run signed off all seven configurations in 110 minutes with 0 of
74 steps failed. Its `make handoff` in the same clone has not run yet, and its
views were checked in the working checkout only. Each release's
final layout came out byte for byte that of the run in the Layout column. The
RTL is frozen at commit `b164dc9` with TAPS 5, and the outline with it
([Shama-PFB plan](doc/plan.rst), section RTL freeze). Every later version is
a set of patches that make applies to copies of the sources. The
[release notes](doc/release_notes.rst) give what each release changes
against the one it builds on.

## Targets

Each column gives the figures of the run named in its heading, which its
release run rebuilt. For release 1.1 that is its release run of commit
`0384fc7`, which equals ECO run `e6`. Release 1.0's figures are in its
record, and release 2.0's in
[The 1.2 GHz grade: trial, closure and sign-off](runs/grade_1200.rst).
Every target is met.

| Target | Specification | Release 1.1 (`e6`) | Release 2.1 (`h1`) | Release 2.2 (`v1`) | Release 3.0 (`c2`, compact) | Release 4.0 (`w2`, four 256x256) | Release 5.0 (`l5`, gated SRAM clocks) | Source |
|---|---|---|---|---|---|---| --- |---|
| Clock | core_clk 909 or 833 ps | 909 ps | 833 ps | 833 ps | 833 ps | 833 ps | 833 ps | sign-off period |
| Throughput | 1 frame per cycle, sustained | 1.0 frames per cycle over whole blocks | 1.0 | 1.0 | 1.0 | 1.0, also with the odd lanes alone | 1.0 | bench `test=workload` |
| Ingest latency | at most 13 cycles | 12 at phase 0, 13 for carried samples | the same | the same | the same | the same at the pairs | the same | latency test |
| Setup | met at SS, func and shift | +6.2 ps at SS (func) | +6.2 ps at SS (func) | +6.2 ps at SS (func) | +6.1 ps at SS (func) | +6.2 ps at SS (func) | +6.1 ps at SS (func) | sign-off slack |
| Hold | met at FF, func and shift | +9.1 ps at FF (func and shift) | +12.0 ps at FF (func and shift) | +12.0 ps at FF (func and shift) | +10.9 ps at FF (func and shift) | +6.8 ps at FF (func and shift) | +6.4 ps at FF (func and shift), at an SRAM input | sign-off slack |
| Insertion delay, core_clk | 350 ps | 281.2 ps at SS, 205.9 at TT, 165.9 at FF | 287.0 ps at SS, 210.1 at TT, 168.7 at FF | 286.9 ps at SS, 209.9 at TT, 168.5 at FF | 273.2 ps at SS, 201.4 at TT, 166.4 at FF | 295.3 ps at SS, 218.8 at TT, 176.9 at FF | 289.4 ps at SS, 211.4 at TT, 169.5 at FF | own clock report, routed |
| Insertion delay, cfg_clk | 420 ps | 272.2 ps at SS, 195.6 at TT, 154.4 at FF | 278.3 ps at SS, 199.9 at TT, 157.5 at FF | 278.3 ps at SS, 199.8 at TT, 157.5 at FF | 262.4 ps at SS, 189.8 at TT, 150.8 at FF | 286.5 ps at SS, 207.4 at TT, 164.9 at FF | 276.3 ps at SS, 202.6 at TT, 161.5 at FF | own clock report, routed |
| Skew in a domain | 80 ps | 39.6 ps core_clk, 19.8 ps cfg_clk at SS | 53.2 ps core_clk, 17.3 ps cfg_clk at SS | 53.1 ps core_clk, 17.3 ps cfg_clk at SS | 45.0 ps core_clk, 16.4 ps cfg_clk at SS | 38.1 ps core_clk, 15.8 ps cfg_clk at SS | 54.9 ps core_clk, 15.8 ps cfg_clk at SS | own clock report, routed |
| Placed cells | about 52,000 | 50,694 | 52,165 with 924 spare cells (43,067 synthesized) | 2.1's 52,165, 13 spares in use | 53,135 with 728 spare cells (43,087 synthesized) | 52,940 with 924 spare cells (43,198 synthesized) | 53,031 with 924 spare cells (43,045 synthesized, 155 clock gates) | sign-off placement |
| Vt census | SLVT at most 35%, RVT at least 30% | SLVT 0.8%, RVT 78.3%, LVT 20.9% | SLVT 2.2%, RVT 73.6%, LVT 24.2% | 2.1's | SLVT 1.9%, RVT 74.1%, LVT 24.0%, 60 ps kept on the control paths | SLVT 2.7%, RVT 72.5%, LVT 24.8%, 60 ps kept on the control paths | SLVT 1.5%, RVT 73.9%, LVT 24.5%, 60 ps kept on the control paths and the SRAM gates' enables | Vt census |
| Power, workload at TT | 1.2 GHz grade at most 80 mW, 5.0 at most 68 mW | 69.0 mW (1.0's) | 76.0 mW, an estimate | 76.0 mW, an estimate | 76.2 mW, an estimate | 76.0 mW, an estimate, 49.4 mW of it the four SRAMs at 8.9 mW added each | 61.0 mW, an estimate, 34.6 mW of it the SRAMs (12.6 mW from Liberty), at most 68 mW | sign-off power |
| Outline and pins | die 1.2:1 at 52%; the grade keeps 1.0's; 3.0 at 65%, 28,900 to 29,900 um2, 2.1's pin order, 1.0's M9 straps; 4.0 and 5.0 keep 2.1's, 35,900 to 36,600 um2 | 208.656 x 173.88 um (1.200:1), 51.93%, as 1.0 | the same die, ports, pins and pin order, and 1.0's M9 supply pins | 2.1's LEF byte for byte | 186.948 x 155.790 um (1.200:1, 29,124.6 um2), 65.00%, 2.1's pin order, 1.0's M9 straps | 2.1's die, core, LEF pins and M9 straps (51.91% utilization), sign-off frozen against 2.1 | 2.1's die, core, LEF pins and M9 straps (52.07% utilization), sign-off frozen against 2.1's final layout | sign-off frozen, hand-off LEF check |
| Static IR drop | 2.5% of VDD per rail | 1.35% (9.5 mV), an estimate | 1.31% (9.2 mV), an estimate | 1.31% (9.2 mV), an estimate | 1.40% (9.8 mV), an estimate | 1.04% (7.3 mV), an estimate | 0.93% (6.5 mV), an estimate | sign-off ir |
| DRC | no marker beyond a stock block's | 0 judged, on 218 of 378 windows over nine draws | 0 judged, on 206 of 378 windows over seven draws | 0 judged, on 221 of 378 windows over nine draws | 0 judged, on 175 of 304 windows over seven draws | 0 judged, on 220 of 378 windows over eleven draws, 26 of the 36 at the macros' pin edges | 0 judged, on 218 of 378 windows over nine draws, 7 of the 8 windows with a gate's leaf buffer | sign-off drc |
| Scan | 16 chains, shift at 100 MHz | 16 chains of 499 to 500 flops | the same, spares off the chains | 16 chains of 499 to 500 flops, the flag in chain 5 | 16 chains of 499 to 500 flops, the flag in chain 2 | 16 chains of 499 to 500 flops, the flag on a chain | 16 chains of 499 to 500 flops, the flag on a chain | scan shift test |
| Spare cells | 2.1, 3.0, 4.0 and 5.0: a spare of each kind within about 20 um of every logic cell; 2.2: those in use counted | none | 66 groups, 924 cells, 19.6 um at most | 911 intact, 13 in use | 52 groups, 728 cells, 19.4 um at most | 66 groups, 924 cells, 19.7 um at most | 66 groups, 924 cells, 19.8 um at most | spare census |
| ECO changes | 1.1: moved 0, the rest within the bounds from the cone; 2.2: metal only, nets within the bound from the edits | moved 0, added 84 (at most 105), removed 50 (63), nets rerouted 221 (294) | not an ECO | moved, added, removed and resized 0, nets rerouted 29 (at most 35) | not an ECO | not an ECO | not an ECO | sign-off frozen and goals |
| Base masks | 2.2 only: 2.1's layers below M1 | -- | -- | 19 layers below M1 equal, M2 to M7 and V1 to V6 changed | -- | -- | -- | base layer check |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars | SIGNOFF PASS with the release bars | SIGNOFF PASS with the release bars | SIGNOFF PASS with the release bars | SIGNOFF PASS with the release bars | SIGNOFF PASS with the release bars | `make signoff SIGNOFF_OPTIONS=--release` |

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
| `make signoff` | every release's flow, its sign-off run and its own checks, in the order of the release table, with release 2.1's layout in place of 2.0's (`make signoff-1.0`, `signoff-1.1`, `signoff-2.1`, `signoff-2.2`, `signoff-3.0`, `signoff-4.0` or `signoff-5.0` for one) |
| `make handoff` | the views for chip integration of every release into `handoff/` in its build folder (`make handoff-1.0`, `handoff-1.1`, `handoff-2.1`, `handoff-2.2`, `handoff-3.0`, `handoff-4.0` or `handoff-5.0` for one): GDS and LEF (`shama_pfb.gds`, `shama_pfb.lef`), Liberty of each mode at SS, TT and FF (`shama_pfb_MODE_CORNER.lib`), the netlist with scan chains and its chain report (`shama_pfb.v`, `scan_chains.txt`), SPEF (`shama_pfb.spef`), standalone SDC of each mode at each corner (`shama_pfb_MODE_CORNER.sdc`), the clock latency report and the Vt census (`clock_latency.txt`, `vt_census.txt`) |
| `make sim` | every testbench run of `design.json` in the simulator |
| `make place`, `stitch`, `cts`, `route`, `vt`, `eco`, `finish`, `gds` | one stage of release 1.0 and those before it, each into `build/shama_pfb/` |
| `make grade-STAGE`, `compact-STAGE`, `w256-STAGE`, `lp-STAGE` | one stage of release 2.1, 3.0, 4.0 or 5.0 and those before it, such as `grade-place` or `lp-6_final.gds` ([Shama-PFB layout scripts](flow/README.rst)) |
| `make eco-layout`, `v03-layout` | the layout change of release 1.1 or 2.2 |

Each configuration builds into `build/` under its configuration name, such as
`build/shama_pfb_1200/` for release 2.1. Each stage reruns only when the
content of its inputs changes. `build/` holds every result and is not
committed.

`make handoff` checks each release's views against its own sign-off run,
every arc of every timing view included. From release 2.1 on it also
compares each abstract with the earlier one whose slot, pins or straps the
release keeps. Every table of every view that it builds agrees
with sign-off's timing within the check's tolerance. Release 2.0's views keep
an older miss, and the
[Shama-PFB integration notes](doc/integration.rst) (section Accuracy of the
timing views) tell you how to time them. The integration notes also tell the
top-level owner how to use the views and what differs between the releases.

Not run for any release: scan capture and ATPG (only the shift was
simulated, without timing), DRC on the windows that no draw reached (161 of
378 on 1.0's layout, 160 on 1.1's, 174 on 2.0's, 172 on 2.1's, 157 on 2.2's,
129 of 304 on 3.0's, 158 of 378 on 4.0's, 160 of 378 on 5.0's), any layout of the SRAM (a black
box at its LEF pins in DRC and LVS), IR drop with the top level's grid, and
flat timing at a top level. The sign-off command was not run at 909 ps on
release 3.0, which is signed off at 833 ps only.

The documents are in `doc/`: the [plan](doc/plan.rst), the
[interface](doc/interface.rst), the
[integration notes](doc/integration.rst), the
[design review](doc/design_review.rst) and the
[release notes](doc/release_notes.rst). Run records are in
[`runs/`](runs/README.rst).
