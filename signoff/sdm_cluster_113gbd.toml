include = ["signoff/sdm_cluster_113gbd.limits.toml", "flow/sdm_cluster/power_sources.toml", "signoff/common/sdm_cluster.toml"]
design = "designs/sdm_cluster_113gbd.json"

[[macro]]
name = "sdm_tile"
lef = "build/sdm_tile/views/sdm_tile.lef"
gds = "build/sdm_tile/6_final.gds"
lib = { slow = "build/sdm_tile/views/sdm_tile_slow.lib", typical = "build/sdm_tile/views/sdm_tile_typical.lib", fast = "build/sdm_tile/views/sdm_tile_fast.lib" }
# The tile's own run at the same grade
report = "build/signoff/sdm_tile_113gbd/report.json"

[[mode]]
name = "func"
sdc = ["constraints/sdm_cluster.sdc"]
vars = { SDM_GRADE = "113gbd" }

[[mode]]
name = "shift"
sdc = ["constraints/sdm_cluster.sdc"]
vars = { SDM_GRADE = "113gbd" }

[[mode]]
name = "lowpower"
sdc = ["constraints/sdm_cluster.sdc"]
vars = { SDM_GRADE = "113gbd" }

# POWER
# As in the tile's configuration, power is counted while the workload runs at full load, from its first group
# (cycle 520, about 458 ns) to its
# last LLR word (about 1870 ns), so the power-up before it is left out.
[power]
workload = "test=workload"
from_ns = 470
to_ns = 1860
