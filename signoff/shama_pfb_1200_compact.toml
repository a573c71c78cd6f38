# Shama-PFB release 3.1: version 0x04 of the 1.2 GHz grade laid out afresh in a compact outline at 65% utilization
include = ["signoff/shama_pfb_1200_compact.limits.toml", "signoff/shama_pfb.common.toml", "signoff/shama_pfb_v04.crossings.toml"]
design = "build/compact_1200/design.json"

[[mode]]
name = "func"
sdc = ["build/compact_1200/tree/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/compact_1200/tree/constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[files]
synth = "build/shama_pfb_1200_compact/synth/shama_pfb.v"
def = "build/shama_pfb_1200_compact/6_final.def"
gds = "build/shama_pfb_1200_compact/6_final.gds"

# The top of REALIGN_COUNT takes 66,800 cycles, past the bench's watchdog, so its test is a bench of its own
[[extra_bench]]
top = "realign_count_tb"
files = ["build/compact_1200/tree/tests/realign_count_tb.sv"]
plusargs = ["+seed=1"]
timescale = "1ns/1ps"
