# Shama-PFB release 5.1 at 1.1 GHz: the power-recovery respin's layout with the 1.1 GHz grade's limits, in release 1.0's slot
include = ["signoff/shama_pfb.limits.toml", "signoff/shama_pfb.common.toml", "signoff/shama_pfb_v04.crossings.toml"]
design = "build/lp_1200/1100/design.json"

[[mode]]
name = "func"
sdc = ["build/lp_1200/1100/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/lp_1200/tree/constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[files]
synth = "build/shama_pfb_1200_lp/synth/shama_pfb.v"
def = "build/shama_pfb_1200_lp/6_final.def"
gds = "build/shama_pfb_1200_lp/6_final.gds"

[frozen]
start = "build/shama_pfb/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 1.1 GHz product takes the respin in release 1.0's slot of the chip floorplan, so it keeps 1.0's die, ports, pins and pin order, while its placement and clock tree are the respin's"

# The top of REALIGN_COUNT takes 66,800 cycles, past the bench's watchdog, so its test is a bench of its own
[[extra_bench]]
top = "realign_count_tb"
files = ["build/lp_1200/tree/tests/realign_count_tb.sv"]
plusargs = ["+seed=1"]
timescale = "1ns/1ps"

# Planted faults of the gating, each on the tree that the gating patch leaves
[[fault]]
name = "gate_write_strobe"
build = "make lp-fault FAULT=gate_write_strobe"
fails = "bench"

[[fault]]
name = "gate_enable_late"
build = "make lp-fault FAULT=gate_enable_late"
fails = "bench"
