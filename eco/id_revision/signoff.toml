include = ["signoff/sdm_cluster.limits.toml", "flow/sdm_cluster/power_sources.toml"]
design = "build/eco/id_revision/sdm_cluster.json"

[files]
synth = "build/eco/id_revision/sdm_cluster/1_synth.v"
def = "build/eco/id_revision/sdm_cluster/6_final.def"
gds = "build/eco/id_revision/sdm_cluster/6_final.gds"

# ECO
# A metal-only change on the release database: every cell keeps its master and place, fill included. The patch is
# routed on M1 to M4, and the old wire of _06358_, which rose to M5, is taken away with its vias, so M5 and V4
# change too. Every layer above them is held.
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

[[goal]]
figure = "nets_rerouted"
max = 6

