# INPUTS
# HANDOFF_DESIGN is model, for the level's collected LEF and Liberty in a harness netlist, or netlist, for its own
# final netlist and parasitics. Both are timed at HANDOFF_CORNER under HANDOFF_SDC.
set level $::env(FLOW_LEVEL)
set design $::env(HANDOFF_DESIGN)
set view_corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)
file mkdir [file dirname $out]
source scripts/boundary_session.tcl

if {$design eq "model"} {
    source flow/lib/kit.tcl
    source flow/$level/setup.tcl
    source flow/lib/checks.tcl
    read_lef $kit_tech_lef
    foreach lef [kit_cell_lefs $design_vts] {
        read_lef $lef
    }
    read_lef $::env(HANDOFF_LEF)
    define_corners $view_corner
    read_liberty -corner $view_corner [kit_libs $view_corner $design_vts]
    read_liberty -corner $view_corner $::env(HANDOFF_LIB)
    read_verilog $::env(HANDOFF_NETLIST)
    link_design ${level}_harness
} elseif {$design eq "netlist"} {
    set flow_corners [list $view_corner]
    source flow/lib/setup.tcl
    flow_read_stage 6_final
    read_spef $build/views/${design_top}_$view_corner.spef
} else {
    error "readback: HANDOFF_DESIGN is $design, not model or netlist"
}

check_read_sdc $::env(HANDOFF_SDC)
boundary_group_slack $::env(HANDOFF_GROUPS) $out
report_checks -path_delay max -group_path_count 5 -fields {slew cap} > [file rootname $out].setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap} > [file rootname $out].hold.rpt
