# Shama-PFB

Shama-PFB is the ingest slice of one polyphase channelizer in a coherent
receive DSP. It takes eight complex 8-bit samples a cycle from the band
splitter, splits the 8.8 GSa/s sub-band into eight subcarriers with an
eight-branch polyphase filter of five taps a branch and an 8-point DFT, keeps
each subcarrier in its own 256x128 SRAM, and sends overlapping 256-sample
blocks to the equalizer on eight 64-bit lanes. It runs at 1.1 GHz (909 ps) and
is hardened flat on ASAP7 as one level, `shama_pfb`, with eight
`fakeram_256x128` macros.

![Routed layout](doc/images/shama_pfb_routed.png)

The picture is the routed block of run `r3` in runs/, drawn by `make gds`:
the eight SRAMs along the north edge in face-to-face pairs, the logic in the
strip below them, the sample input on the west edge, the lanes on the east
edge and AXI4-Lite at the north-west corner. Release 1.1 differs from it by
the 84 cells of its ECO, which `doc/images/shama_pfb_eco_cells.png` shows.

There are two releases, both signed off:

| Release | Commit | Function | Layout | Record |
|---|---|---|---|---|
| 1.0 | `a9b3f3c` | version 0x01 | from the RTL, byte for byte run `r3` | `runs/release_1.0.rst` |
| 1.1 | `0384fc7` | version 0x02: REALIGN_COUNT stops at 0xFFFF and is cleared with its flag | 1.0's layout with a functional ECO of 84 cells | `runs/release_1.1.rst`, `runs/eco_1_1.rst` |

Each was built from a clean checkout by `make signoff SIGNOFF_OPTIONS=--release`
and `make handoff`, and ended in SIGNOFF PASS with every own check passing.
Release 1.1 keeps 1.0's outline, pins, pin order, clock tree and every placed
cell of 1.0 but the 50 gates of the changed cones (`eco/README.rst`). The RTL
is frozen at commit `b164dc9` with TAPS 5, and the outline with it
(`doc/plan.rst`). Version 0x02 is a set of patches in `eco/`, which make
applies to a copy of the sources.

## Targets

Every figure is release 1.1's, from its release run of commit `0384fc7` (`runs/release_1.1.rst`),
which equals ECO run `e6` in runs/. Release 1.0's are in
`runs/release_1.0.rst`. Every target is met; none stands open in
`signoff/pending`.

| Target | Specification | Release 1.1 | Source |
|---|---|---|---|
| Throughput | 1 frame per cycle, sustained | 1.0 frames per cycle over whole blocks | bench `test=workload` |
| Ingest latency | at most 13 cycles | 12 at phase 0, 13 for carried samples | `make eco-latency` |
| Setup | met at SS and FF, func and shift | +6.2 ps at SS (func) | sign-off slack |
| Hold | met at SS and FF, func and shift | +9.1 ps at FF (func and shift) | sign-off slack |
| Insertion delay, core_clk | 350 ps | 281.2 ps at SS, 205.9 at TT, 165.9 at FF | own clock report, routed |
| Insertion delay, cfg_clk | 420 ps | 272.2 ps at SS, 195.6 at TT, 154.4 at FF | own clock report, routed |
| Skew in a domain | 80 ps | 39.6 ps core_clk, 19.8 ps cfg_clk at SS | own clock report, routed |
| Placed cells | about 52,000 | 50,694 | sign-off placement |
| Vt census | SLVT at most 35%, RVT at least 30% | SLVT 0.8%, RVT 78.3%, LVT 20.9% | `make vt-census-eco` |
| Outline | die 1.2:1 at 52% | die 208.656 x 173.88 um (1.200:1), 51.93%, as 1.0 | sign-off frozen |
| Static IR drop | 2.5% of VDD per rail | 1.35% (9.5 mV), an estimate: the SRAM power is assumed | sign-off ir |
| DRC | no marker beyond a stock block's | 0 judged, on 76 of 378 windows | sign-off drc |
| ECO changes | cells moved 0; added, removed and rerouted within the bounds from the cone | moved 0, added 84 (at most 105), removed 50 (63), nets rerouted 221 (294) | sign-off frozen and goals |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, 29 checks, for 1.0 and for 1.1 | `make signoff SIGNOFF_OPTIONS=--release` |

The SRAM model has typical-only timing and no layout, so paths through the
SRAMs, the power and the IR drop are estimates. The DRC deck judged a sample
of the die's windows: 217 of 378 over nine draws on 1.0's layout
(`runs/drc_windows.rst`), and the sign-off draw on 1.1's.

## Hand-off

`make handoff` builds each release's views into its own folder,
`build/shama_pfb/handoff/` for 1.0 and `build/shama_pfb_eco/handoff/` for 1.1,
and checks each against its own sign-off run. `doc/integration.rst` tells the
top-level owner how to use them and what changed between the two:

| File | Contents |
|---|---|
| `shama_pfb.gds`, `shama_pfb.lef` | layout and abstract, 208.656 x 173.88 um |
| `shama_pfb_MODE_CORNER.lib` | timing views of func and shift mode at SS, TT and FF |
| `shama_pfb.v`, `scan_chains.txt` | final netlist with its 16 scan chains, and the chain report |
| `shama_pfb.spef` | parasitics of the final layout |
| `shama_pfb_MODE_CORNER.sdc` | standalone constraints of func and shift at SS, TT and FF |
| `clock_latency.txt`, `vt_census.txt` | clock latency and skew at each corner, Vt census |

Not run for either release: scan capture and ATPG (only the shift was
simulated, without timing), DRC on the windows that no draw reached (161 of
378 on 1.0's layout), any layout of the SRAM (a black box at its LEF pins in
DRC and LVS), IR drop with the top level's grid, and flat timing at a top
level.

## Building

You need the tools listed in `tools/README.rst` (synthesis, place and route,
simulation and equivalence), OpenROAD and KLayout for pictures and the GDS,
Verilator, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and
the installed sign-off command `signoff`, which judges the block. The project
writes no check of its own for what `signoff` checks.

| Command | What it does |
|---|---|
| `make ci` | the test command: lint, latency, testbench, synthesis, constraint check, equivalence, placement, floorplan and scan check, equivalence of the placed netlist, the sign-off command's function checks and its early run, then the patched copy's lint, the REALIGN_COUNT test and the sign-off command's lock, design and bench checks of release 1.1 |
| `make signoff` | release 1.0's whole flow to the GDS, its sign-off run and own checks (latency, floorplan and scan, insertion and skew, scan shift, reset from an unknown state, Vt census), then release 1.1's ECO on that database, its sign-off run, the same own checks on its layout and patched RTL, and the ECO's own checks |
| `make handoff` | the views for chip integration of release 1.0 in `build/shama_pfb/handoff/` and of release 1.1 in `build/shama_pfb_eco/handoff/` (`make handoff-1.0` or `handoff-1.1` for one): GDS, LEF, Liberty of each mode at SS, TT and FF, the netlist with scan chains and its chain report, SPEF, standalone SDC of each mode at each corner, the clock latency report and the Vt census; `doc/integration.rst` tells how to use them |
| `make sim` | every testbench run of `design.json` in the simulator |
| `make place`, `stitch`, `cts`, `route`, `vt`, `eco`, `finish`, `gds` | one stage of release 1.0 and those before it, each into `build/shama_pfb/` |
| `make eco-layout`, `eco-function` | release 1.1's layout ECO into `build/shama_pfb_eco/`, and the tests of its patched sources (`eco/README.rst`) |

Each stage reruns only when the content of its inputs changes. `build/`
holds every result and is not committed. The documents are in `doc/`: the
plan (`doc/plan.rst`), the interface (`doc/interface.rst`), the integration
notes (`doc/integration.rst`) and the design review (`doc/design_review.rst`). Run records are in `runs/`.
