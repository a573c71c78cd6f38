# Shama-PFB 1.2 GHz grade, rehearsal of a metal-only change: release 2.1's layout with one spare inverter pair in use
# Not a release: the layout is the grade's final one with a change that keeps the function, made to try the ECO stage.
include = ["signoff/shama_pfb_1200.limits.toml", "signoff/shama_pfb.common.toml", "signoff/shama_pfb.crossings.toml"]
design = "build/grade_1200/design.json"

[[mode]]
name = "func"
sdc = ["build/grade_1200/tree/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/grade_1200/tree/constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[files]
synth = "build/shama_pfb_1200/synth/shama_pfb.v"
def = "build/shama_pfb_1200_rehearsal/6_final.def"
gds = "build/shama_pfb_1200_rehearsal/6_final.gds"

[frozen]
start = "build/shama_pfb_1200/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "a metal-only change after the base layers are frozen keeps every cell of release 2.1, spares and fill included, in its place, and the slot's die, ports, pins and pin order, so that only metal and vias of the changed nets differ"

# The top of REALIGN_COUNT takes 66,800 cycles, past the bench's watchdog, so its test is a bench of its own
[[extra_bench]]
top = "realign_count_tb"
files = ["build/grade_1200/tree/tests/realign_count_tb.sv"]
plusargs = ["+seed=1"]
timescale = "1ns/1ps"
