# Shama-PFB release 2.2: version 0x03 of the 1.2 GHz grade, a metal-only change on release 2.1's layout
include = ["signoff/shama_pfb_1200.limits.toml", "signoff/shama_pfb.common.toml", "signoff/shama_pfb.crossings.toml"]
design = "build/grade_1200_v03/design.json"

[[mode]]
name = "func"
sdc = ["build/grade_1200_v03/tree/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/grade_1200_v03/tree/constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[files]
synth = "build/shama_pfb_1200_eco/synth_renamed.v"
def = "build/shama_pfb_1200_eco/6_final.def"
gds = "build/shama_pfb_1200_eco/6_final.gds"

[frozen]
start = "build/shama_pfb_1200/6_final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "release 2.1's base layers are taken as taped out, so version 0x03 is made in metal and vias alone, from spare cells already placed and clocked, and keeps the slot's die, ports, pins and pin order"

# Bounds from the edits (13 spares, 28 nets named), derived by scripts/metal_bounds.py, which make v03-bounds
# holds these to
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 35

# The top of REALIGN_COUNT takes 66,800 cycles, past the bench's watchdog, so its test is a bench of its own
[[extra_bench]]
top = "realign_count_tb"
files = ["build/grade_1200_v03/tree/tests/realign_count_tb.sv"]
plusargs = ["+seed=1"]
timescale = "1ns/1ps"
