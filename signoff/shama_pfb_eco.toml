# Shama-PFB release 1.1: the version 0x02 function change, an ECO on release 1.0's layout
include = ["signoff/shama_pfb.limits.toml", "signoff/shama_pfb.common.toml", "signoff/shama_pfb.crossings.toml"]
design = "build/eco/design.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[files]
synth = "build/shama_pfb_eco/synth_renamed.v"
def = "build/shama_pfb_eco/6_final.def"
gds = "build/shama_pfb_eco/6_final.gds"

[frozen]
start = "build/shama_pfb/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# The old cones of the changed registers, which nothing reads after the patch (build/shama_pfb_eco/1_patch_changes.txt)
except = [
    "_21885_", "_22406_", "_22407_", "_22408_", "_22445_", "_22446_", "_22449_", "_22450_", "_22451_",
    "_23045_", "_23046_", "_23047_", "_23048_", "_23049_", "_23050_", "_23051_", "_23052_", "_23053_",
    "_23054_", "_23055_", "_23056_", "_23057_", "_23058_", "_23059_", "_23060_", "_23061_", "_23062_",
    "_23063_", "_23064_", "_23065_", "_23066_", "_23067_", "_23068_", "_23069_", "_23070_", "_23071_",
    "_23072_", "_23073_", "_23074_", "_23075_", "_23076_", "_23077_", "_23078_", "_23079_", "_23080_",
    "_23081_", "_23082_", "_23083_", "_23084_", "_23085_"
]
reason = "the ECO replaces the next-state logic of REALIGN_COUNT, its clock gate enable and bits 8 and 9 of the AXI read data, and removes the release's gates that fed only those"

# Bounds from the synthesized cone (84 new cells, 84 new nets, 50 reused nets, 50 old gates with 51 inputs),
# derived by scripts/eco_bounds.py, which make eco-bounds holds these to
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 105

[[goal]]
figure = "cells_removed"
max = 63

[[goal]]
figure = "nets_rerouted"
max = 294

# The top of REALIGN_COUNT takes 66,800 cycles, past the bench's watchdog, so its test is a bench of its own
[[extra_bench]]
top = "realign_count_tb"
files = ["build/eco/tree/tests/realign_count_tb.sv"]
plusargs = ["+seed=1"]
timescale = "1ns/1ps"
