include = "signoff/sdm_tile.limits.toml"
design = "designs/sdm_tile.json"

[files]
synth = "build/sdm_tile/1_synth.v"
def = "build/sdm_tile/6_final.def"
gds = "build/sdm_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sdm_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sdm_tile.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after the first global placement; the RTL ties scan_out low"
