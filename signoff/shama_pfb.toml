include = "signoff/shama_pfb.limits.toml"
design = "design.json"

[files]
synth = "build/shama_pfb/synth/shama_pfb.v"
def = "build/shama_pfb/6_final.def"
gds = "build/shama_pfb/6_final.gds"

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"
