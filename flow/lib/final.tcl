# One corner a session, as sign-off times them. With both loaded, the port budgets count from another reference
# register than sign-off's, and the top's hold at the fast corner read up to 4 ps apart from sign-off's.
set eco_corner $::env(FLOW_ECO_CORNER)
set flow_corners [list $eco_corner]
source flow/lib/setup.tcl
source flow/lib/spares.tcl
set eco_hold [expr {$eco_corner eq [lindex $design_corners end]}]

flow_read_stage [expr {$eco_hold ? "6_eco" : "5_route"}]
set clock_tree_built 1
flow_constraints
set eco_setup_margin 0
set eco_hold_margin 0
set eco_hold_cells_most 200
set hold_buffer_percent 20
flow_level_source eco

# TIMING ON EXTRACTED WIRES
extract_parasitics -for_timing -ext_model_file $kit_rcx_rules

# A level's own stage on the routed layout: its setup session writes what its hold session needs.
if {$eco_hold && [info procs level_final_hold] ne ""} {
    level_final_hold
}

# ECO ROUND
# Setup is repaired in the slow corner's session and hold in the fast corner's, on the extracted wires, and only
# the touched nets are routed again. Each end that misses hold gets delay cells ahead of it alone, one a round:
# the repair command also padded ends that met, and added 204 buffers and 549 resized cells at the top for its
# one end that missed.
proc hold_misses {margin} {
    set ends {}
    foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 5000 \
            -endpoint_path_count 1] {
        set end [get_property $path endpoint]
        set net [[sta::sta_to_db_pin $end] getNet]
        if {$net ne "NULL" && [$net isDoNotTouch]} continue
        lappend ends $end
    }
    return $ends
}
if {$eco_hold} {
    set eco_needed [expr {[llength [hold_misses $eco_hold_margin]] > 0}]
} else {
    set eco_needed [expr {[worst_slack -max] < $eco_setup_margin}]
}
if {$eco_needed} {
    flow_report 6_eco_${eco_corner}_before
}
if {$eco_needed && $eco_hold} {
    if {![info exists design_hold_cells]} {
        error "final: hold misses at the fast corner, and the level names no hold cells"
    }
    set hold_cell [kit_cell [lindex $design_hold_cells 0] [design_hold_vt]]
    set added 0
    for {set round 1} {$round <= 3} {incr round} {
        set ends [hold_misses $eco_hold_margin]
        if {![llength $ends]} {
            break
        }
        if {[llength $ends] > $eco_hold_cells_most} {
            error "final: [llength $ends] ends miss hold, too many for delay cells at each end"
        }
        global_route -start_incremental
        foreach end $ends {
            set name [string map {/ _ [ _ ] _ . _} [get_full_name $end]]
            insert_buffer -buffer_cell $hold_cell -load_pins $end -buffer_name hold_$name -net_name hold_${name}_net
            incr added
        }
        detailed_placement
        global_route -end_incremental
        detailed_route -output_drc $build/reports/6_eco_hold_$round.drc.rpt
        extract_parasitics -for_timing -ext_model_file $kit_rcx_rules
    }
    puts "final: $added delay cells ahead of the ends that missed hold"
}
if {$eco_needed && !$eco_hold} {
    global_route -start_incremental
    repair_timing -setup -setup_margin $eco_setup_margin
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $build/reports/6_eco_setup.drc.rpt
    extract_parasitics -for_timing -ext_model_file $kit_rcx_rules
}
# An end behind a held stage that still misses hold stops the flow, since no round here repairs it.
if {$eco_hold} {
    set held_misses {}
    foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 5000 -endpoint_path_count 1] {
        set end [get_property $path endpoint]
        set net [[sta::sta_to_db_pin $end] getNet]
        if {$net ne "NULL" && [$net isDoNotTouch]} {
            lappend held_misses "[get_full_name $end] [format %.1f [get_property $path slack]]"
        }
    }
    if {[llength $held_misses]} {
        error "final: [llength $held_misses] ends behind held stages miss hold: [lrange $held_misses 0 9]"
    }
}
if {!$eco_hold && [info procs level_final_setup] ne ""} {
    level_final_setup
}
if {!$eco_hold} {
    flow_report 6_eco
    flow_save 6_eco
    exit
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
spare_report $build/reports/spares.rpt
