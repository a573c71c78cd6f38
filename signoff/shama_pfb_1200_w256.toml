# Shama-PFB release 4.1: version 0x04 of the 1.2 GHz grade with four 256x256 SRAMs, in release 2.1's die and pins
include = ["signoff/shama_pfb_1200_w256.limits.toml", "signoff/shama_pfb.common.toml", "signoff/shama_pfb_v04.crossings.toml"]
design = "build/w256_1200/design.json"

[[mode]]
name = "func"
sdc = ["build/w256_1200/tree/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/w256_1200/tree/constraints/shift.sdc"]

# The kit's model of this macro ORs a write into the word, so the bench's own model, which replaces it, stands in
[[macro]]
name = "fakeram7_256x256"
model = ["build/w256_1200/tree/tb/models/fakeram7_256x256.v"]

[files]
synth = "build/shama_pfb_1200_w256/synth/shama_pfb.v"
def = "build/shama_pfb_1200_w256/6_final.def"
gds = "build/shama_pfb_1200_w256/6_final.gds"

# Release 2.1's final layout without its eight SRAMs (scripts/slot_def.py), since this level loads no view of their
# macro
[frozen]
start = "build/w256_1200/slot.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the derivative drops into release 2.1's slot of the chip floorplan, so it keeps 2.1's die, ports, pins and pin order, while its macros, placement and clock tree are its own"

# The top of REALIGN_COUNT takes 66,800 cycles, past the bench's watchdog, so its test is a bench of its own
[[extra_bench]]
top = "realign_count_tb"
files = ["build/w256_1200/tree/tests/realign_count_tb.sv"]
plusargs = ["+seed=1"]
timescale = "1ns/1ps"

# The sustained workload with the odd lanes alone, in which a pair of subcarriers that read only while the even
# lane is enabled sends nothing on the odd one. The design's runs are the grade's twelve, so it stands here.
[[extra_bench]]
top = "shama_pfb_tb"
files = ["build/w256_1200/tree/model/pfb_model.sv", "build/w256_1200/tree/tb/shama_pfb_tb.sv"]
inc = ["build/w256_1200/tree/tb"]
plusargs = ["+test=workload +seed=13 +lanes=aa +period_ns=0.833"]
timescale = "1ns/1ps"

# Planted faults of the pairing, each on the tree that the pairing patches leave
[[fault]]
name = "write_halves_swapped"
build = "make w256-fault FAULT=write_halves_swapped"
fails = "bench"

[[fault]]
name = "write_half_other"
build = "make w256-fault FAULT=write_half_other"
fails = "bench"

[[fault]]
name = "even_lane_read"
build = "make w256-fault FAULT=even_lane_read"
fails = "bench"
