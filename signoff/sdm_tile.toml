include = ["signoff/sdm_tile.limits.toml", "signoff/common/sdm_tile.toml"]
design = "designs/sdm_tile.json"

[[mode]]
name = "func"
sdc = ["constraints/sdm_tile.sdc"]
vars = { SDM_GRADE = "106gbd" }

[[mode]]
name = "shift"
sdc = ["constraints/sdm_tile.sdc"]
vars = { SDM_GRADE = "106gbd" }

# POWER
# Power is counted while the workload runs at full load, from its first group (cycle 520, about 489 ns) to its
# last LLR word (about 2000 ns), so the power-up before it is left out.
[power]
workload = "test=workload"
from_ns = 500
to_ns = 1990
