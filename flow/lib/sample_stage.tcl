# One corner's slacks for a level's hold stage at its input ports, timed on the clock stage's database
set flow_corners [list $::env(SAMPLE_STAGE_CORNER)]
source flow/lib/setup.tcl
source $level_dir/clock.tcl

read_db $::env(SAMPLE_STAGE_DB)
set clock_tree_built 1
flow_constraints
estimate_parasitics -placement
sample_stage_measure $::env(SAMPLE_STAGE_CORNER) $::env(SAMPLE_STAGE_TABLE)
