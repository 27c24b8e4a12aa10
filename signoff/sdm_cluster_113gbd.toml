include = ["signoff/sdm_cluster_113gbd.limits.toml", "flow/sdm_cluster/power_sources.toml", "signoff/common/sdm_cluster.toml"]
design = "designs/sdm_cluster_113gbd.json"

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
