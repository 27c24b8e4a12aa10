# TILE VIEWS
# The top reads the tile's abstract and timing views from the tile's build. A stand-in folder can be given as
# SDM_TILE_VIEWS, with sdm_cluster_MACROS left empty so that the tile's own flow is not run.
SDM_TILE_VIEWS ?= $(sdm_tile_BUILD)/views
export SDM_TILE_VIEWS

# THREADS
# The layout steps of the top run on four threads, whatever the rest of the flow uses.
$(foreach stage,2_floorplan.odb 3_place.odb 4_cts.odb 5_route.odb 6_final.odb views/sdm_cluster.lef,\
  $(eval $(sdm_cluster_BUILD)/$(stage): THREADS = 4))

# GRID INPUTS
# The grid script reads the bump map and the mesh geometry, so a change of either redoes the floorplan.
$(sdm_cluster_BUILD)/hash/floorplan: flow/sdm_cluster/bumps.csv flow/sdm_cluster/mesh.tcl flow/sdm_cluster/ports.tsv

# POWER SOURCES
# The sign-off feed points are generated from the same bump map; check-power-sources fails if the committed
# file is stale.
.PHONY: power-sources check-power-sources
power-sources:
	tclsh flow/sdm_cluster/power_sources.tcl > flow/sdm_cluster/power_sources.toml
check-power-sources:
	@mkdir -p $(sdm_cluster_BUILD)
	tclsh flow/sdm_cluster/power_sources.tcl > $(sdm_cluster_BUILD)/power_sources.toml
	cmp flow/sdm_cluster/power_sources.toml $(sdm_cluster_BUILD)/power_sources.toml

# TILE TIMING
# The tile's Liberty views time every path into and out of the tiles, so a new view redoes the top from placement.
$(foreach stage,place cts route final,$(eval $(sdm_cluster_BUILD)/hash/$(stage): \
  $(SDM_TILE_VIEWS)/sdm_tile_slow.lib $(SDM_TILE_VIEWS)/sdm_tile_typical.lib $(SDM_TILE_VIEWS)/sdm_tile_fast.lib))
