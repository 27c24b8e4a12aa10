# SESSION
set level $::env(FLOW_LEVEL)
set build $::env(FLOW_BUILD)
set level_dir flow/$level
source flow/lib/kit.tcl
source $level_dir/setup.tcl
source flow/lib/report.tcl
source flow/lib/checks.tcl
file mkdir $build/reports

# CORNERS
if {![info exists flow_corners]} {
    set flow_corners $design_corners
}
define_corners {*}$flow_corners
foreach corner $flow_corners {
    read_liberty -corner $corner [kit_libs $corner $design_vts]
    if {[info exists design_macro_libs]} {
        if {![dict exists $design_macro_libs $corner]} {
            error "setup: design_macro_libs has no $corner view"
        }
        read_liberty -corner $corner [dict get $design_macro_libs $corner]
    }
}

proc flow_read_netlist {netlist} {
    read_lef $::kit_tech_lef
    foreach lef [kit_cell_lefs $::design_vts] {
        read_lef $lef
    }
    if {[info exists ::design_macro_lefs]} {
        foreach lef $::design_macro_lefs {
            read_lef $lef
        }
    }
    read_verilog $netlist
    link_design $::design_top
}

proc flow_read_stage {stage} {
    read_db $::build/$stage.odb
}

# CONSTRAINTS AND WIRES
proc flow_constraints {} {
    check_read_sdc $::design_sdc
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    source $::kit_rc_script
    # The kit's clock wire resistance is nearly three times that of M5, so the tree is estimated on M5.
    set_wire_rc -clock -layer M5
    set_dont_use [concat $::kit_dont_use [kit_later_vt_sequential $::design_vts]]
    if {[info exists ::design_hold_cells]} {
        unset_dont_use [get_lib_cells [lmap cell $::design_hold_cells { kit_cell $cell [design_hold_vt] }]]
    }
}

# Hold cells come from the level's design_hold_vt, else from the first Vt.
proc design_hold_vt {} {
    expr {[info exists ::design_hold_vt] ? $::design_hold_vt : [lindex $::design_vts 0]}
}

proc flow_clock_built {} {
    set ::clock_tree_built 1
    check_read_sdc $::design_sdc
    set_propagated_clock [all_clocks]
}

proc flow_save {stage} {
    write_db $::build/$stage.odb
}

proc flow_level_source {name} {
    set file $::level_dir/$name.tcl
    if {[file exists $file]} {
        uplevel #0 [list source $file]
    }
}
