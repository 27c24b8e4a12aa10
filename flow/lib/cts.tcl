source flow/lib/setup.tcl
source flow/lib/spares.tcl

flow_read_stage 3_place
flow_constraints
set first_vt [lindex $design_vts 0]
set cts_buffers [lmap size {4 8 12} { kit_cell BUFx$size $first_vt }]
set cts_root_buffer [kit_cell BUFx12 $first_vt]
set cts_options {}
set hold_margin 5
set hold_buffer_percent 20
set cts_setup_margin 0
flow_level_source clock

# CLOCK TREE
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer {*}$cts_options
spare_hold_flops

# Port budgets follow the mean arrival at the registers, so the constraints are read again behind the tree.
flow_clock_built

# REPAIR
estimate_parasitics -placement
if {[info procs level_tree_built] ne ""} {
    level_tree_built
}
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement

flow_save 4_cts
flow_report 4_cts
report_clock_skew > $build/reports/4_cts.skew.rpt
