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
edge and AXI4-Lite at the north-west corner.

**Release 1.0** is commit `a9b3f3c`. The block is signed off: from a clean
checkout of that commit, `make signoff SIGNOFF_OPTIONS=--release` rebuilt it
from the RTL and ended in SIGNOFF PASS with every own check passing, and
`make handoff` built and checked the hand-off views (`runs/release_1.0.rst`).
Its layout is byte for byte that of sign-off run `r3` (`runs/signoff_r3.rst`).
The RTL is frozen at commit `b164dc9` with TAPS 5, and the outline with it
(`doc/plan.rst`).

## Targets

Every figure is from the release run of commit `a9b3f3c`, which equals run
`r3`. Every target is met; none stands open in `signoff/pending`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | 1 frame per cycle, sustained | 1.0 frames per cycle over whole blocks | bench `test=workload` |
| Ingest latency | at most 13 cycles | 12 at phase 0, 13 for carried samples | `make latency` |
| Setup | met at SS and FF, func and shift | +6.1 ps at SS (func) | sign-off slack |
| Hold | met at SS and FF, func and shift | +9.1 ps at FF (func and shift) | sign-off slack |
| Insertion delay, core_clk | 350 ps | 281.0 ps at SS, 205.9 at TT, 165.9 at FF | own clock report, routed |
| Insertion delay, cfg_clk | 420 ps | 271.1 ps at SS, 194.9 at TT, 153.9 at FF | own clock report, routed |
| Skew in a domain | 80 ps | 39.7 ps core_clk, 19.6 ps cfg_clk at SS | own clock report, routed |
| Placed cells | about 52,000 | 50,660 | sign-off placement |
| Vt census | SLVT at most 35%, RVT at least 30% | SLVT 0.8%, RVT 78.3%, LVT 20.9% | `make vt-census` |
| Outline | die 1.2:1 at 52% | die 208.656 x 173.88 um (1.200:1), 51.93% | `make check-floorplan` |
| Static IR drop | 2.5% of VDD per rail | 1.35% (9.5 mV), an estimate: the SRAM power is assumed | sign-off ir |
| DRC | no marker beyond a stock block's | 0 judged, on 76 of 378 windows (217 over nine draws) | sign-off drc |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, 29 checks with the record | `make signoff SIGNOFF_OPTIONS=--release` |

The SRAM model has typical-only timing and no layout, so paths through the
SRAMs, the power and the IR drop are estimates. The DRC deck judged a sample
of the die's windows (217 of 378 over nine draws, `runs/drc_windows.rst`).

## Release 1.0

The hand-off is built by `make handoff` into `build/shama_pfb/handoff/`, and
`doc/integration.rst` tells the top-level owner how to use it:

| File | Contents |
|---|---|
| `shama_pfb.gds`, `shama_pfb.lef` | layout and abstract, 208.656 x 173.88 um |
| `shama_pfb_MODE_CORNER.lib` | timing views of func and shift mode at SS, TT and FF |
| `shama_pfb.v`, `scan_chains.txt` | final netlist with its 16 scan chains, and the chain report |
| `shama_pfb.spef` | parasitics of the final layout |
| `shama_pfb_MODE_CORNER.sdc` | standalone constraints of func and shift at SS, TT and FF |
| `clock_latency.txt`, `vt_census.txt` | clock latency and skew at each corner, Vt census |

Not run for this release: scan capture and ATPG (only the shift was
simulated, without timing), DRC on the 161 of the die's 378 windows that no
draw reached, any layout of the SRAM (a black box at its LEF pins in DRC and LVS),
IR drop with the top level's grid, and flat timing at a top level.

## Building

You need the tools listed in `tools/README.rst` (synthesis, place and route,
simulation and equivalence), OpenROAD and KLayout for pictures and the GDS,
Verilator, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and
the installed sign-off command `signoff`, which judges the block. The project
writes no check of its own for what `signoff` checks.

| Command | What it does |
|---|---|
| `make ci` | the test command: lint, latency, testbench, synthesis, constraint check, equivalence, placement, floorplan and scan check, equivalence of the placed netlist, the sign-off command's function checks and its early run |
| `make signoff` | the whole flow to the GDS, the whole sign-off run, then the project's own checks (latency, floorplan and scan, insertion and skew, scan shift, reset from an unknown state, Vt census) |
| `make handoff` | the views for chip integration of release 1.0 in `build/shama_pfb/handoff/` and of release 1.1 in `build/shama_pfb_eco/handoff/` (`make handoff-1.0` or `handoff-1.1` for one): GDS, LEF, Liberty of each mode at SS, TT and FF, the netlist with scan chains and its chain report, SPEF, standalone SDC of each mode at each corner, the clock latency report and the Vt census; `doc/integration.rst` tells how to use them |
| `make sim` | every testbench run of `design.json` in the simulator |
| `make place`, `stitch`, `cts`, `route`, `vt`, `eco`, `finish`, `gds` | one stage and those before it, each into `build/shama_pfb/` |

Each stage reruns only when the content of its inputs changes. `build/`
holds every result and is not committed. The documents are in `doc/`: the
plan (`doc/plan.rst`), the interface (`doc/interface.rst`), the integration
notes (`doc/integration.rst`) and the design review (`doc/design_review.rst`). Run records are in `runs/`.
