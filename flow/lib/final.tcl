source flow/lib/setup.tcl

flow_read_stage 5_route
set clock_tree_built 1
flow_constraints
set eco_setup_margin 0
set eco_hold_margin 0
set hold_buffer_percent 20
flow_level_source eco

# TIMING ON EXTRACTED WIRES
extract_parasitics -for_timing -ext_model_file $kit_rcx_rules
set slow [lindex $flow_corners 0]
set fast [lindex $flow_corners end]

# ECO ROUND
# A routed miss is repaired on the extracted wires, and only the touched nets are routed again.
if {[worst_slack -max -corner $slow] < $eco_setup_margin || [worst_slack -min -corner $fast] < $eco_hold_margin} {
    flow_report 6_eco_before
    global_route -start_incremental
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $build/reports/6_eco.drc.rpt
    extract_parasitics -for_timing -ext_model_file $kit_rcx_rules
}

# FILL
# Fill follows the Vt of its neighbours, so every flavour in use gives its own.
set fill_cells {}
foreach vt $design_vts {
    lappend fill_cells {*}[lmap cell $kit_fill_cells { kit_cell $cell $vt }]
}
filler_placement $fill_cells
global_connect
check_placement
check_supplies

flow_report 6_final
flow_save 6_final
write_def $build/6_final.def
write_verilog $build/6_final.v
