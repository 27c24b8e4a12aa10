include = ["signoff/sdm_cluster.limits.toml", "flow/sdm_cluster/power_sources.toml", "signoff/common/sdm_cluster.toml"]
design = "designs/sdm_cluster.json"

[[macro]]
name = "sdm_tile"
lef = "build/sdm_tile/views/sdm_tile.lef"
gds = "build/sdm_tile/6_final.gds"
lib = { slow = "build/sdm_tile/views/sdm_tile_slow.lib", typical = "build/sdm_tile/views/sdm_tile_typical.lib", fast = "build/sdm_tile/views/sdm_tile_fast.lib" }
# The tile's own run at the same grade
report = "build/signoff/sdm_tile/report.json"

[[mode]]
name = "func"
sdc = ["constraints/sdm_cluster.sdc"]
vars = { SDM_GRADE = "106gbd" }

[[mode]]
name = "shift"
sdc = ["constraints/sdm_cluster.sdc"]
vars = { SDM_GRADE = "106gbd" }

[[mode]]
name = "lowpower"
sdc = ["constraints/sdm_cluster.sdc"]
vars = { SDM_GRADE = "106gbd" }

# POWER
# As in the tile's configuration, power is counted while the workload runs at full load, from its first group
# (cycle 520, about 489 ns) to its
# last LLR word (about 2000 ns), so the power-up before it is left out.
[power]
workload = "test=workload"
from_ns = 500
to_ns = 1990
