include = ["signoff/shama_pfb.limits.toml", "signoff/shama_pfb.common.toml"]
design = "design.json"

[files]
synth = "build/shama_pfb/synth/shama_pfb.v"
def = "build/shama_pfb/6_final.def"
gds = "build/shama_pfb/6_final.gds"
