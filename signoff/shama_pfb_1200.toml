# Shama-PFB 1.2 GHz grade: version 0x02 laid out afresh at 833 ps in release 1.0's outline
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
def = "build/shama_pfb_1200/6_final.def"
gds = "build/shama_pfb_1200/6_final.gds"

[frozen]
start = "build/shama_pfb/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "either grade fits the same slot of the chip floorplan, so the grade keeps release 1.0's die, ports, pins and pin order, while its placement, macros and clock tree are its own"

# The top of REALIGN_COUNT takes 66,800 cycles, past the bench's watchdog, so its test is a bench of its own
[[extra_bench]]
top = "realign_count_tb"
files = ["build/grade_1200/tree/tests/realign_count_tb.sv"]
plusargs = ["+seed=1"]
timescale = "1ns/1ps"
