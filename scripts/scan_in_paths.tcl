# INPUTS
# FLOW_LEVEL and FLOW_BUILD name the level and the folder of its final database. SCAN_IN_MODE is the sign-off mode
# whose constraints are read at the speed grade in SDM_GRADE, SCAN_IN_OUT the report written. SCAN_IN_ENABLE is the
# value held on scan_en, 0 unless a damaged run leaves it free.
proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

proc scan_in_ports {objects} {
    set names [lmap object $objects { get_full_name $object }]
    expr {[llength $names] > 0 && [llength [lsearch -all -not -glob $names {scan_in\[*}]] == 0}
}

if {[catch {
    set mode [need SCAN_IN_MODE]
    set grade [need SDM_GRADE]
    set out [need SCAN_IN_OUT]
    set enable [need SCAN_IN_ENABLE]
    if {$enable ni {0 free}} {
        error "SCAN_IN_ENABLE is '$enable', not 0 or free"
    }
    file mkdir [file dirname $out]
    set build [need FLOW_BUILD]
    if {![file readable $build/6_final.odb]} {
        error "no file $build/6_final.odb"
    }

    # DESIGN
    set flow_corners {slow}
    source flow/lib/setup.tcl
    flow_read_stage 6_final

    # CONSTRAINTS WITHOUT THE SCAN INPUT EXCEPTION
    # Every exception that starts at the scan inputs is left out, so that what they reach is timed again.
    set ::env(SIGNOFF_MODE) $mode
    set ::clock_tree_built 1
    set ::skipped {}
    foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay} {
        rename $command ::original_$command
        proc $command args [format {
            set from [lsearch -exact $args -from]
            if {$from >= 0 && [scan_in_ports [lindex $args $from+1]]} {
                set frame [info frame -1]
                lappend ::skipped "%1$s [lrange $args 0 $from] at [file tail [dict get $frame file]]:[dict get $frame line]"
                return
            }
            uplevel 1 [list ::original_%1$s {*}$args]
        } $command]
    }
    uplevel #0 [list source $design_sdc]
    set_propagated_clock [all_clocks]

    # SCAN ENABLE
    unset_case_analysis [get_ports scan_en]
    if {$enable eq "0"} {
        set_case_analysis 0 [get_ports scan_en]
    }

    # A scan flop checks SI only under the Liberty's conditions, which all need SE at 1. The unconditioned check
    # that the library adds beside them would stay whatever SE holds, so it is dropped.
    set ::sta_cond_default_arcs_enabled 0

    # SELECTS OF THE SCAN MULTIPLEXERS
    set selects 0
    set live {}
    foreach pin [get_pins -hierarchical */SE] {
        incr selects
        if {[sta::pin_sim_logic_value $pin] ne "0"} {
            lappend live [get_full_name $pin]
        }
    }
    if {!$selects} {
        error "no scan multiplexer select (SE) found"
    }

    # PATHS FROM THE SCAN INPUTS
    # A hardened block keeps the arcs of its own scan inputs whatever scan_en holds, so its pins are the end of
    # this level's proof; the block's own run covers its inside.
    set limit 100000
    set ends [find_timing_paths -from [get_ports {scan_in[*]}] -path_delay min_max -unconstrained \
        -endpoint_path_count 1 -group_path_count $limit]
    if {[llength $ends] >= $limit} {
        error "more than $limit path ends"
    }
    set block_pins {}
    set reached {}
    foreach end $ends {
        set pin [get_property $end endpoint]
        set name [get_full_name $pin]
        set inst [lindex [get_cells -quiet -of_objects $pin] 0]
        if {$inst ne "" && [[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
            dict set block_pins $name 1
        } else {
            dict set reached $name [get_property $end startpoint]
        }
    }

    # REPORT
    set lines [list "mode $mode at grade $grade, scan_en [expr {$enable eq "0" ? "held at 0" : "free"}]"]
    lappend lines "exceptions left out: [llength $::skipped]"
    foreach entry $::skipped {
        lappend lines "  $entry"
    }
    lappend lines "scan multiplexer selects: $selects, not at 0: [llength $live]"
    foreach name [lrange [lsort $live] 0 19] {
        lappend lines "  $name"
    }
    lappend lines "hardened block pins reached: [dict size $block_pins]"
    foreach name [lsort [dict keys $block_pins]] {
        lappend lines "  $name"
    }
    lappend lines "registers and outputs reached: [dict size $reached]"
    foreach name [lrange [lsort [dict keys $reached]] 0 19] {
        lappend lines "  $name from [get_full_name [dict get $reached $name]]"
    }
    set failed [expr {([llength $live] > 0) + ([dict size $reached] > 0)}]
    lappend lines "scan-in-paths: [expr {2 - $failed}] passed, $failed failed"
    set channel [open $out w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
} error]} {
    puts "Error: the scan input paths cannot be traced: $error"
    exit 2
}
exit [expr {$failed ? 1 : 0}]
