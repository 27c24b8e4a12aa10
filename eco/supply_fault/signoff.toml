include = ["signoff/sdm_cluster.limits.toml", "flow/sdm_cluster/power_sources.toml"]
design = "designs/sdm_cluster.json"

[files]
synth = "build/eco/supply_fault/sdm_cluster/1_synth.v"
def = "build/eco/supply_fault/sdm_cluster/6_final.def"
gds = "build/eco/supply_fault/sdm_cluster/6_final.gds"

# ECO
# Release 1.2 on release 1.1's routed top: every cell keeps its master and place, fill included.
[frozen]
start = "build/sdm_cluster/6_final.def"
keep = ["base_layers", "ports", "pins", "outline"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
