# Shama-PFB release 1.0
include = ["signoff/shama_pfb.limits.toml", "signoff/shama_pfb.common.toml", "signoff/shama_pfb.crossings.toml"]
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[files]
synth = "build/shama_pfb/synth/shama_pfb.v"
def = "build/shama_pfb/6_final.def"
gds = "build/shama_pfb/6_final.gds"
