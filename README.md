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

The picture is the routed block of run `r2` in runs/, drawn by `make gds`:
the eight SRAMs along the north edge in face-to-face pairs, the logic in the
strip below them, the sample input on the west edge, the lanes on the east
edge and AXI4-Lite at the north-west corner.

The block is signed off: the whole sign-off run `r2` ended in SIGNOFF PASS,
and the project's own checks after it passed in the same `make signoff`
(`runs/signoff_pass.rst`). The RTL is frozen at commit `b164dc9` with TAPS 5,
and the outline with it (`doc/plan.rst`).

## Targets

Every figure is from run `r2`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | 1 frame per cycle, sustained | 1.0 frames per cycle over whole blocks | bench `test=workload` |
| Ingest latency | at most 13 cycles | 12 at phase 0, 13 for carried samples | `make latency` |
| Setup | met at SS, 909 ps | +18.2 ps | sign-off slack |
| Hold | met at SS and FF | +15.2 ps at FF | sign-off slack |
| Insertion delay, core_clk | 350 ps | 271.1 ps at SS | own clock report, routed |
| Insertion delay, cfg_clk | 420 ps | 268.7 ps at SS | own clock report, routed |
| Skew in a domain | 80 ps | 42.7 ps core_clk, 14.5 ps cfg_clk at SS | own clock report, routed |
| Placed cells | about 52,000 | 52,148 | sign-off placement |
| Vt census | SLVT at most 35%, RVT at least 30% | SLVT 1.3%, RVT 78.0%, LVT 20.6% | `make vt-census` |
| Outline | 1.2:1 at 52% | core 203.04 x 170.64 um (1.19:1), 51.9% | `make check-floorplan` |
| Static IR drop | 2.5% of VDD per rail | 1.20% (8.4 mV), an estimate: the SRAM power is assumed | sign-off ir |
| DRC | no marker beyond a stock block's | 0 judged, on 76 of 378 windows | sign-off drc |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks with the record in a repeat run | `make signoff` |

The SRAM model has typical-only timing and no layout, so paths through the
SRAMs, the power and the IR drop are estimates. The DRC deck judged a sample
of the die's windows.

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
| `make handoff` | the views for chip integration in `build/shama_pfb/handoff/`: GDS, LEF, Liberty at SS, TT and FF, the netlist with scan chains, SPEF, SDC by mode, the clock latency report and the Vt census |
| `make sim` | every testbench run of `design.json` in the simulator |
| `make place`, `stitch`, `cts`, `route`, `vt`, `finish`, `gds` | one stage and those before it, each into `build/shama_pfb/` |

Each stage reruns only when the content of its inputs changes. `build/`
holds every result and is not committed. The documents are in `doc/`: the
plan (`doc/plan.rst`), the interface (`doc/interface.rst`) and the design
review (`doc/design_review.rst`). Run records are in `runs/`.
