include = ["signoff/sdm_tile_113gbd.limits.toml", "signoff/common/sdm_tile.toml"]
design = "designs/sdm_tile_113gbd.json"

[[mode]]
name = "func"
sdc = ["constraints/sdm_tile.sdc"]
vars = { SDM_GRADE = "113gbd" }

[[mode]]
name = "shift"
sdc = ["constraints/sdm_tile.sdc"]
vars = { SDM_GRADE = "113gbd" }

# POWER
# Power is counted while the workload runs at full load, from its first group (cycle 520, about 458 ns) to its
# last LLR word (about 1870 ns), so the power-up before it is left out.
[power]
workload = "test=workload"
from_ns = 470
to_ns = 1860
