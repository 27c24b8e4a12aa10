include = ["signoff/sdm_cluster.limits.toml", "flow/sdm_cluster/power_sources.toml"]
design = "designs/sdm_cluster.json"

[files]
synth = "build/sdm_cluster/1_synth.v"
def = "build/sdm_cluster/6_final.def"
gds = "build/sdm_cluster/6_final.gds"

[[macro]]
name = "sdm_tile"
lef = "build/sdm_tile/views/sdm_tile.lef"
gds = "build/sdm_tile/6_final.gds"
lib = { slow = "build/sdm_tile/views/sdm_tile_slow.lib", typical = "build/sdm_tile/views/sdm_tile_typical.lib", fast = "build/sdm_tile/views/sdm_tile_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/sdm_cluster.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sdm_cluster.sdc"]

[[mode]]
name = "lowpower"
sdc = ["constraints/sdm_cluster.sdc"]

# Shift mode times every port at 10 ns; the equalizer, decoder and APB budgets of the specification bind in func and
# lowpower only, and the tester's ports take the same share of the shift period.
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's chains are stitched after the first global placement; the RTL ties their outputs low"
