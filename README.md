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
in each of four `fakeram7_256x256` in the grade's slot.

![Routed layout](doc/images/shama_pfb_routed.png)

The picture is the routed block of run `r3` in runs/, drawn by `make gds`:
the eight SRAMs along the north edge in face-to-face pairs, the logic in the
strip below them, the sample input on the west edge, the lanes on the east
edge and AXI4-Lite at the north-west corner. Release 1.1 differs from it by
the 84 cells of its ECO, which `doc/images/shama_pfb_eco_cells.png` shows.
The 1.2 GHz grade's own layout, run `h1` of release 2.1, is
`doc/images/shama_pfb_1200_routed.png`, and `doc/images/shama_pfb_1200_spares.png`
marks its 66 spare groups. Release 2.2 changes that layout's metal alone, and
`doc/images/shama_pfb_1200_eco_spares.png` marks the 13 spares that it put to
use and the wires of the nets that it changed (run `v1`). The compact
derivative of release 3.0, run `c2`, is `doc/images/shama_pfb_1200_compact_routed.png`,
and its trial placement `doc/images/shama_pfb_1200_compact_place.png`. The
four-macro derivative of release 4.0, run `w2`, is
`doc/images/shama_pfb_1200_w256_routed.png`, and its placement
`doc/images/shama_pfb_1200_w256_place.png`.

There are seven releases, each signed off:

| Release | Commit | Function | Layout | Record |
|---|---|---|---|---|
| 1.0 | `a9b3f3c` | version 0x01 at 1.1 GHz | from the RTL, byte for byte run `r3` | `runs/release_1.0.rst` |
| 1.1 | `0384fc7` | version 0x02 at 1.1 GHz: REALIGN_COUNT stops at 0xFFFF and is cleared with its flag | 1.0's layout with a functional ECO of 84 cells | `runs/release_1.1.rst`, `runs/eco_1_1.rst` |
| 2.0 | `221ecaa` | version 0x02 at 1.2 GHz (833 ps), the 1.2 GHz grade | its own, from the RTL, in 1.0's die, ports, pins and pin order, byte for byte run `g1` | `runs/release_2.0.rst`, `runs/grade_1200.rst` |
| 2.1 | `7946aa9` | as 2.0 | 2.0's grade laid out again with 1.0's supply pins, 66 spare groups and a 60 ps Vt margin on the control logic, byte for byte run `h1`; replaces 2.0 | `runs/release_2.1.rst`, `runs/grade_1200_h1.rst` |
| 2.2 | `14346f1` | version 0x03 at 1.2 GHz: STATUS bit 17, the input gap flag | 2.1's layout with a metal-only change in 13 of its spare cells, byte for byte run `v1`; 2.1's base layers and LEF | `runs/release_2.2.rst`, `runs/metal_eco_2_2.rst` |
| 3.0 | `fc6a020` | version 0x03 at 1.2 GHz, the compact derivative | its own, from the RTL, in a die of 186.948 x 155.790 um at 65% with 2.1's pin order and 1.0's M9 straps, byte for byte run `c2` | `runs/release_3.0.rst`, `runs/compact_1200.rst` |
| 4.0 | `c2dfde6` | version 0x03 at 1.2 GHz, four 256x256 SRAMs | its own, from the RTL, with four `fakeram7_256x256` in 2.1's die, pins and supply pins, byte for byte run `w2` | `runs/release_4.0.rst`, `runs/w256_1200.rst` |

Each release was built from a clean checkout by `make signoff SIGNOFF_OPTIONS=--release`
and `make handoff`, and ended in SIGNOFF PASS with every own check of the
sign-off passing. The release 4.0 run did both in one clone at `c2dfde6`:
106 minutes of sign-off for the six configurations (2.0's layout is
replaced by 2.1's), 0 of 61 steps failed, and 120 minutes of hand-off with
every view of every release passing its per-arc check
(`runs/release_4.0.rst`). Release 2.0's hand-off left two misses, its supply straps
and its timing views, which release 2.1 mends, and so the release 2.1 run
built 1.0's and 1.1's views again from their unchanged layouts (Hand-off,
below). Release 1.1 keeps 1.0's outline, pins, pin order, clock tree
and every placed cell of 1.0 but the 50 gates of the changed cones
(`eco/README.rst`). The RTL is frozen at commit `b164dc9` with TAPS 5, and the
outline with it (`doc/plan.rst`). Version 0x02 is a set of patches in `eco/`,
the 1.2 GHz grade a set of patches on version 0x02 in `grade_1200/` (only
the period of its constraints), and version 0x03 a set of patches on the
grade in `eco/version_03/`, which make applies to copies of the sources.
Release 2.2 keeps every cell of 2.1, spares and fill included, in its place
and adds, removes and resizes none (`eco/version_03/README.rst`). The compact
derivative builds version 0x03 from the same patches in a tree of its own
and lays it out afresh (`compact_1200/compact.mk`), and the four-macro
derivative adds the pairing patches of `w256_1200/` (`w256_1200/w256.mk`).

## Targets

Release 1.1's figures are from its release run of commit `0384fc7`
(`runs/release_1.1.rst`), which equals ECO run `e6` in runs/. Release 2.1's,
the 1.2 GHz grade's, are from run `h1` (`runs/grade_1200_h1.rst`), which the
release 2.1 run rebuilt (`runs/release_2.1.rst`). Release 2.2's are from run
`v1` (`runs/metal_eco_2_2.rst`), which the release 2.2 run rebuilt
(`runs/release_2.2.rst`). Release 3.0's, the compact derivative's, are from
run `c2` (`runs/compact_1200.rst`), which the release 3.0 run rebuilt
(`runs/release_3.0.rst`). Release 4.0's are from run `w2`
(`runs/w256_1200.rst`), which the release 4.0 run rebuilt
(`runs/release_4.0.rst`). Release 1.0's are in `runs/release_1.0.rst` and
release 2.0's in `runs/grade_1200.rst`. Every target is met.

| Target | Specification | Release 1.1 (1.1 GHz) | Release 2.1 (1.2 GHz) | Release 2.2 (1.2 GHz) | Release 3.0 (1.2 GHz, compact) | Release 4.0 (1.2 GHz, four 256x256) | Source |
|---|---|---|---|---|---|---|---|
| Clock | core_clk 909 or 833 ps | 909 ps | 833 ps | 833 ps | 833 ps | 833 ps | sign-off period |
| Throughput | 1 frame per cycle, sustained | 1.0 frames per cycle over whole blocks | 1.0 | 1.0 | 1.0 | 1.0, also with the odd lanes alone | bench `test=workload` |
| Ingest latency | at most 13 cycles | 12 at phase 0, 13 for carried samples | the same | the same, `make v03-latency` | the same, `make compact-latency` | the same at the pairs, `make w256-latency` | `make eco-latency`, `make grade-latency` |
| Setup | met at SS, func and shift | +6.2 ps at SS (func) | +6.2 ps at SS (func) | +6.2 ps at SS (func) | +6.1 ps at SS (func) | +6.2 ps at SS (func) | sign-off slack |
| Hold | met at FF, func and shift | +9.1 ps at FF (func and shift) | +12.0 ps at FF (func and shift) | +12.0 ps at FF (func and shift) | +10.9 ps at FF (func and shift) | +6.8 ps at FF (func and shift) | sign-off slack |
| Insertion delay, core_clk | 350 ps | 281.2 ps at SS, 205.9 at TT, 165.9 at FF | 287.0 ps at SS, 210.1 at TT, 168.7 at FF | 286.9 ps at SS, 209.9 at TT, 168.5 at FF | 273.2 ps at SS, 201.4 at TT, 166.4 at FF | 295.3 ps at SS, 218.8 at TT, 176.9 at FF | own clock report, routed |
| Insertion delay, cfg_clk | 420 ps | 272.2 ps at SS, 195.6 at TT, 154.4 at FF | 278.3 ps at SS, 199.9 at TT, 157.5 at FF | 278.3 ps at SS, 199.8 at TT, 157.5 at FF | 262.4 ps at SS, 189.8 at TT, 150.8 at FF | 286.5 ps at SS, 207.4 at TT, 164.9 at FF | own clock report, routed |
| Skew in a domain | 80 ps | 39.6 ps core_clk, 19.8 ps cfg_clk at SS | 53.2 ps core_clk, 17.3 ps cfg_clk at SS | 53.1 ps core_clk, 17.3 ps cfg_clk at SS | 45.0 ps core_clk, 16.4 ps cfg_clk at SS | 38.1 ps core_clk, 15.8 ps cfg_clk at SS | own clock report, routed |
| Placed cells | about 52,000 | 50,694 | 52,165 with 924 spare cells (43,067 synthesized) | 2.1's 52,165, 13 spares in use | 53,135 with 728 spare cells (43,087 synthesized) | 52,940 with 924 spare cells (43,198 synthesized) | sign-off placement |
| Vt census | SLVT at most 35%, RVT at least 30% | SLVT 0.8%, RVT 78.3%, LVT 20.9% | SLVT 2.2%, RVT 73.6%, LVT 24.2% | 2.1's, `make v03-vt-census` | SLVT 1.9%, RVT 74.1%, LVT 24.0%, 60 ps kept on the control paths | SLVT 2.7%, RVT 72.5%, LVT 24.8%, 60 ps kept on the control paths | `make vt-census-eco`, `make grade-vt-census` |
| Power, workload at TT | 1.2 GHz grade at most 80 mW | 69.0 mW (1.0's) | 76.0 mW, an estimate | 76.0 mW, an estimate | 76.2 mW, an estimate | 76.0 mW, an estimate, 49.4 mW of it the four SRAMs at 8.9 mW added each | sign-off power |
| Outline and pins | die 1.2:1 at 52%; the grade keeps 1.0's; 3.0 at 65%, 28,900 to 29,900 um2, 2.1's pin order, 1.0's M9 straps; 4.0 keeps 2.1's, 35,900 to 36,600 um2 | 208.656 x 173.88 um (1.200:1), 51.93%, as 1.0 | the same die, ports, pins and pin order, and 1.0's M9 supply pins | 2.1's LEF byte for byte, `make handoff-2.2` | 186.948 x 155.790 um (1.200:1, 29,124.6 um2), 65.00%, 2.1's pin order, 1.0's M9 straps, `make compact-pin-order`, `compact-supply-straps` | 2.1's die, core, LEF pins and M9 straps (51.91% utilization), `make w256-lef`, sign-off frozen against 2.1 | sign-off frozen, `make handoff-2.1` |
| Static IR drop | 2.5% of VDD per rail | 1.35% (9.5 mV), an estimate | 1.31% (9.2 mV), an estimate | 1.31% (9.2 mV), an estimate | 1.40% (9.8 mV), an estimate | 1.04% (7.3 mV), an estimate | sign-off ir |
| DRC | no marker beyond a stock block's | 0 judged, on 218 of 378 windows over nine draws | 0 judged, on 206 of 378 windows over seven draws | 0 judged, on 221 of 378 windows over nine draws | 0 judged, on 175 of 304 windows over seven draws | 0 judged, on 220 of 378 windows over eleven draws, 26 of the 36 at the macros' pin edges | sign-off drc |
| Scan | 16 chains, shift at 100 MHz | 16 chains of 499 to 500 flops | the same, spares off the chains | 16 chains of 499 to 500 flops, the flag in chain 5, `make v03-scan-shift` | 16 chains of 499 to 500 flops, the flag in chain 2, `make compact-spare-names` | 16 chains of 499 to 500 flops, the flag on a chain, `make w256-spare-names` | `make scan-shift-eco`, `make grade-scan-shift` |
| Spare cells | 2.1, 3.0 and 4.0: a spare of each kind within about 20 um of every logic cell; 2.2: those in use counted | none | 66 groups, 924 cells, 19.6 um at most | 911 intact, 13 in use, `make v03-spare-census` | 52 groups, 728 cells, 19.4 um at most | 66 groups, 924 cells, 19.7 um at most, `make w256-spare-census-final` | `make grade-spare-census-final` |
| ECO changes | 1.1: moved 0, the rest within the bounds from the cone; 2.2: metal only, nets within the bound from the edits | moved 0, added 84 (at most 105), removed 50 (63), nets rerouted 221 (294) | not an ECO | moved, added, removed and resized 0, nets rerouted 29 (at most 35) | not an ECO | not an ECO | sign-off frozen and goals |
| Base masks | 2.2 only: 2.1's layers below M1 | -- | -- | 19 layers below M1 equal, M2 to M7 and V1 to V6 changed | -- | -- | `make v03-base-layers` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars | SIGNOFF PASS with the release bars | SIGNOFF PASS with the release bars | SIGNOFF PASS with the release bars | SIGNOFF PASS with the release bars | `make signoff SIGNOFF_OPTIONS=--release` |

Release 2.1 changes against 2.0: its M9 supply straps stand every 23.76 um
as 1.0's do, so its LEF equals 1.0's in every signal and supply pin; it
carries 66 spare groups for metal-only fixes of its control logic
(`doc/plan.rst`, section Spare cells of the grade), which a rehearsal on its
routed database put to use (`runs/spare_rehearsal.rst`); the Vt recovery
keeps 60 ps of setup on the control logic; and its timing views are written
so that they agree with sign-off (`runs/handoff_views.rst`). The function,
period, die, ports, pins and configuration are 2.0's.

Release 2.2 changes against 2.1: it is version 0x03, whose STATUS bit 17
flags an empty input slot while the block sequence is locked, so that a band
splitter that drops frames shows up (`doc/interface.rst`, section Versions).
The change was made on 2.1's routed database in metal and vias alone, from 13
spare cells of three groups, and signed off as `shama_pfb_1200_eco` with
2.1's base layers, clock tree, ports, pins and outline frozen. Its GDS equals
2.1's on every layer below M1, its LEF is 2.1's, and its netlist, SPEF,
views and chain report are new. Period, limits, latency and throughput are
2.1's.

Release 3.0 changes against 2.2: it is the same function (version 0x03) laid
out afresh for a slot about a fifth smaller, a die of 186.948 x 155.790 um
(29,124.6 um2 against 36,281.1) at 65% starting utilization, with the macros
in one row and four channels of 12.26 um (`doc/plan.rst`, section The compact
derivative). Every port keeps its name, edge and order along the edge, at a
closer pitch, and the M9 supply straps keep release 1.0's pitch, width and
offset, so the chip's mesh still meets them. The flag register is an
ordinary scan flop under its RTL name, the spare groups follow 2.1's rule,
and the Vt recovery holds the control paths at 60 ps as a whole. It is
signed off as `shama_pfb_1200_compact` with its own locked limits, and the
same layout times at 909 ps with release 1.0's constraints (+82.1 ps of
setup, in the project's own timing session), so it serves the 1.1 GHz
product too (`doc/integration.rst`, section The compact derivative). The
sign-off command was not run at 909 ps; release 3.0 is signed off at 833 ps
only.

Release 4.0 changes against 2.1 and 2.2: it is 2.2's function (version
0x03) with four `fakeram7_256x256` in place of the eight `fakeram_256x128`,
subcarriers 2k and 2k+1 sharing macro k under one address, write strobe and
chip enable (`doc/interface.rst`, section Block sequence). It is laid out
afresh in 2.1's die and core with every signal pin taken from 2.1's final
layout and 2.1's M9 supply pins, so its LEF equals 2.1's in size and in every
pin and it drops into the same slot; only the obstructions differ. The four
macros face west in one row, each with a channel of its own, and the grid
keeps the grade's M5 pitch (`doc/plan.rst`, section The four-macro
derivative). Each 256x256 counts as two 256x128s in the power, so the block
stays at the grade's 76.0 mW, and its static drop is 1.04% against 1.31%. It
is signed off as `shama_pfb_1200_w256` with its own locked limits, with
ports, pins, pin order and outline frozen against 2.1's final layout and the
pairing's three planted faults caught by the bench.

The SRAM model has typical-only timing and no layout, so paths through the
SRAMs, the power and the IR drop are estimates. The DRC deck judged a sample
of the die's windows: 217 of 378 over nine draws on 1.0's layout
(`runs/drc_windows.rst`), 218 on 1.1's (`runs/drc_windows_eco.rst`), 204
over seven draws on release 2.0's (`runs/drc_windows_1200.rst`), 206 over
seven draws on release 2.1's (`runs/drc_windows_2_1.rst`), 221 over
nine draws on release 2.2's (`runs/drc_windows_2_2.rst`), 175 of 304
over seven draws on release 3.0's (`runs/drc_windows_3_0.rst`) and 220 of
378 over eleven draws on release 4.0's (`runs/drc_windows_4_0.rst`).

## Hand-off

`make handoff` builds each release's views into its own folder,
`build/shama_pfb/handoff/` for 1.0, `build/shama_pfb_eco/handoff/` for 1.1,
`build/shama_pfb_1200/handoff/` for 2.1, `build/shama_pfb_1200_eco/handoff/`
for 2.2, `build/shama_pfb_1200_compact/handoff/` for 3.0 and
`build/shama_pfb_1200_w256/handoff/` for 4.0, and checks each against its own
sign-off run, every arc of every timing view included. The grade's LEF is
compared with 1.0's in size and in every signal and supply pin, 2.2's with
2.1's byte for byte, 3.0's with 2.1's in the order of the pins along each edge
and with 1.0's in the M9 supply straps, and 4.0's with 2.1's in size and in
every signal and supply pin.
`doc/integration.rst` tells the top-level owner how to use them and what
differs between the releases:

| File | Contents |
|---|---|
| `shama_pfb.gds`, `shama_pfb.lef` | layout and abstract, 208.656 x 173.88 um (186.948 x 155.790 um for 3.0) |
| `shama_pfb_MODE_CORNER.lib` | timing views of func and shift mode at SS, TT and FF |
| `shama_pfb.v`, `scan_chains.txt` | final netlist with its 16 scan chains, and the chain report |
| `shama_pfb.spef` | parasitics of the final layout |
| `shama_pfb_MODE_CORNER.sdc` | standalone constraints of func and shift mode at SS, TT and FF |
| `clock_latency.txt`, `vt_census.txt` | clock latency and skew at each corner, Vt census |

Every table of every view now agrees with sign-off's timing within the
check's tolerance. The views that releases 1.0, 1.1 and 2.0 first shipped
were up to 13 ps pessimistic on two AXI4-Lite inputs and up to 4.5 ps
optimistic on the ready outputs in shift mode, because the session that
wrote them timed reconvergent inputs jointly and dropped the slews behind
`scan_mode`'s constant. The session was mended, 1.0's and 1.1's views were
issued again from their unchanged databases, and 2.1's were written with the
mend (`runs/handoff_views.rst`). Release 3.0's layout showed the same kind
of miss in func mode, so every func view now takes its late tables from a
session in which `scan_mode` switches, and the release 3.0 run issued the
func views of every release again. Release 2.0's views keep the miss, and
`doc/integration.rst` says how to time them.

Not run for any release: scan capture and ATPG (only the shift was
simulated, without timing), DRC on the windows that no draw reached (161 of
378 on 1.0's layout, 160 on 1.1's, 174 on 2.0's, 172 on 2.1's, 157 on 2.2's,
129 of 304 on 3.0's, 158 of 378 on 4.0's),
any layout of
the SRAM (a black box at its LEF pins in DRC and LVS), IR drop with the top
level's grid, and flat timing at a top level.

## Building

You need the tools listed in `tools/README.rst` (synthesis, place and route,
simulation and equivalence), OpenROAD and KLayout for pictures and the GDS,
Verilator, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and
the installed sign-off command `signoff`, which judges the block. The project
writes no check of its own for what `signoff` checks.

| Command | What it does |
|---|---|
| `make ci` | the test command: lint, latency, testbench, synthesis, constraint check, equivalence, placement, floorplan and scan check, equivalence of the placed netlist, the sign-off command's function checks and its early run, then the patched copy's lint, the REALIGN_COUNT test and the sign-off command's lock, design and bench checks of release 1.1, and the 1.2 GHz grade's lint, the sign-off command's lock, design and bench checks of its configuration, its early run and the spare census on its placement, version 0x03's lint and the sign-off command's lock, design and bench checks of release 2.2's configuration, the compact derivative's lint, the sign-off command's lock, design and bench checks of its configuration, its flow through placement with the floorplan check, and its early run, and the same for the four-macro derivative, whose floorplan first needs release 2.1's final layout |
| `make signoff` | release 1.0's whole flow to the GDS, its sign-off run and own checks (latency, floorplan and scan, insertion and skew, scan shift, reset from an unknown state, Vt census), then release 1.1's ECO on that database, its sign-off run, the same own checks on its layout and patched RTL, and the ECO's own checks, then the 1.2 GHz grade's whole flow with its spare cells, sign-off run and own checks (the same and the spare census), then release 2.2's metal-only change on the grade's database, its sign-off run and own checks (the same, the base masks against 2.1's and the change's bounds), then the compact derivative's whole flow, sign-off run and own checks (the grade's, the pin order against 2.1's, the M9 straps against 1.0's and the spare names) and its timing at 909 ps, then the four-macro derivative's whole flow, sign-off run and own checks (the grade's, the abstract against 2.1's and the spare names); `make signoff-1.0`, `signoff-1.1`, `signoff-2.1`, `signoff-2.2`, `signoff-3.0` or `signoff-4.0` for one release |
| `make handoff` | the views for chip integration of release 1.0 in `build/shama_pfb/handoff/`, of release 1.1 in `build/shama_pfb_eco/handoff/`, of release 2.1 in `build/shama_pfb_1200/handoff/`, of release 2.2 in `build/shama_pfb_1200_eco/handoff/`, of release 3.0 in `build/shama_pfb_1200_compact/handoff/` and of release 4.0 in `build/shama_pfb_1200_w256/handoff/` (`make handoff-1.0`, `handoff-1.1`, `handoff-2.1`, `handoff-2.2`, `handoff-3.0` or `handoff-4.0` for one): GDS, LEF, Liberty of each mode at SS, TT and FF, the netlist with scan chains and its chain report, SPEF, standalone SDC of each mode at each corner, the clock latency report and the Vt census; `doc/integration.rst` tells how to use them |
| `make sim` | every testbench run of `design.json` in the simulator |
| `make place`, `stitch`, `cts`, `route`, `vt`, `eco`, `finish`, `gds` | one stage of release 1.0 and those before it, each into `build/shama_pfb/` |
| `make eco-layout`, `eco-function` | release 1.1's layout ECO into `build/shama_pfb_eco/`, and the tests of its patched sources (`eco/README.rst`) |
| `make grade-STAGE` | one stage of the 1.2 GHz grade and those before it, such as `grade-place` or `grade-6_final.gds`, into `build/shama_pfb_1200/` (`flow/README.rst`) |
| `make grade-rehearsal`, `grade-rehearsal-signoff` | the rehearsal of a metal-only change with the grade's spare cells, and its sign-off (`runs/spare_rehearsal.rst`) |
| `make compact-STAGE`, `compact-channel-report`, `compact-stage-slack` | one stage of the compact derivative into `build/shama_pfb_1200_compact/`, such as `compact-place` or `compact-6_final.gds`, the density and congestion of its channels, and the slack of each pipeline stage (`runs/compact_1200.rst`) |
| `make w256-STAGE`, `w256-channel-report`, `w256-stage-slack` | one stage of the four-macro derivative into `build/shama_pfb_1200_w256/`, such as `w256-place` or `w256-6_final.gds`, the density and congestion of its channels, and the slack of each pipeline stage (`runs/w256_1200.rst`) |
| `make v03-layout`, `v03-paths` | release 2.2's metal-only change into `build/shama_pfb_1200_eco/`, and the slack of every endpoint that it taps, before and after (`eco/version_03/README.rst`) |

Each stage reruns only when the content of its inputs changes. `build/`
holds every result and is not committed. The documents are in `doc/`: the
plan (`doc/plan.rst`), the interface (`doc/interface.rst`), the integration
notes (`doc/integration.rst`) and the design review (`doc/design_review.rst`). Run records are in `runs/`.
