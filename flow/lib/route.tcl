source flow/lib/setup.tcl

flow_read_stage 4_cts
set clock_tree_built 1
flow_constraints
set route_adjustment 0.25
set hold_margin 5
set hold_buffer_percent 20
set route_setup_margin 0
flow_level_source route
set_routing_layers -signal $design_min_layer-$design_max_layer -clock $design_min_clock_layer-$design_max_layer

# GLOBAL ROUTE
set_global_routing_layer_adjustment $design_min_layer-$design_max_layer $route_adjustment
global_route -congestion_report_file $build/reports/5_route.congestion.rpt
estimate_parasitics -global_routing
flow_report 5_global_route

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
global_route -end_incremental

# DETAILED ROUTE
set drc_report $build/reports/5_route.drc.rpt
detailed_route -output_drc $drc_report
check_placement
set violations 0
if {[file exists $drc_report]} {
    set channel [open $drc_report r]
    set violations [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
}

flow_save 5_route
estimate_parasitics -global_routing
flow_report 5_route [dict create route_violations $violations]
