source scripts/sample_paths.tcl

# Hold slack in ps at each of the given register pins, from the sample ports or, with no ports, from anywhere.
# Every pin must be timed.
proc hold_slacks {pins {ports {}}} {
    set from [expr {[llength $ports] ? [list -from [get_ports $ports]] : {}}]
    set slacks [dict create]
    foreach path [find_timing_paths -path_delay min {*}$from -to [get_pins $pins] -endpoint_path_count 1 \
            -group_path_count [expr {2 * [llength $pins]}]] {
        dict set slacks [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    if {[dict size $slacks] != [llength $pins]} {
        error "[expr {[llength $pins] - [dict size $slacks]}] of [llength $pins] sample registers have no hold check"
    }
    return $slacks
}

proc worst {slacks} {
    tcl::mathfunc::min {*}[dict values $slacks]
}

proc failing {slacks} {
    llength [lmap slack [dict values $slacks] { expr {$slack < 0 ? 1 : [continue]} }]
}

proc worst_setup {ports} {
    get_property [lindex [find_timing_paths -path_delay max -from [get_ports $ports] -group_path_count 1] 0] slack
}

# The SDC's own reference for the port budgets, with only the least delay changed.
proc set_sample_min_delay {ports delay} {
    set_input_delay {*}$::clk_outside -min $delay [get_ports $ports]
}

if {[catch {
    set build [need FLOW_BUILD]
    set out [need SAMPLE_HOLD_OUT]
    set stage [need SAMPLE_HOLD_STAGE]
    set corner [need SAMPLE_HOLD_CORNER]
    if {$corner ni {slow fast typical}} {
        error "SAMPLE_HOLD_CORNER is $corner, not slow or fast (timing) or typical (power)"
    }
    readable $build/$stage.odb
    file mkdir $out
    set result $out/$corner.txt
    file delete $result

    # DESIGN
    # One corner a session, as sign-off times them. The kit has one set of extraction rules, so the fast corner's
    # wires are the same as the typical one's.
    set flow_corners [list $corner]
    source flow/lib/setup.tcl
    flow_read_stage $stage
    set clock_tree_built 1
    flow_constraints
    extract_parasitics -for_timing -ext_model_file $kit_rcx_rules

    set ports [sample_ports]
    set paths [sample_paths $ports]
    set cells [sample_cells $paths]
    if {![llength $cells]} {
        error "no hold cells between the sample ports and their registers in $build/$stage.odb"
    }
    set pins [lsort -unique [lmap path $paths { get_full_name [get_pins [lindex $path 1]] }]]
    set lines [list "stage $build/$stage.odb" "ports [llength $ports]" "registers [llength $pins]" \
        "cells [llength $cells]" "cells_by_master [cells_by_master $cells]" \
        "area_um2 [format %.2f [cells_area $cells]]"]
    set repair_cells [llength [lmap inst [[ord::get_db_block] getInsts] {
        expr {[string match hold* [$inst getName]] ? 1 : [continue]}
    }]]
    set unbuffered [llength [lmap path $paths { expr {[llength [lindex $path 3]] ? [continue] : 1} }]]
    if {$unbuffered} {
        error "$unbuffered sample registers have no port buffer on their way from the port"
    }
    lappend lines "other_buffers_kept [llength [concat {*}[lmap path $paths { lindex $path 3 }]]]" \
        "design_cells_named_hold $repair_cells"

    if {$corner eq "typical"} {
        # POWER
        # The hold cells carry what their port carries. The top's sample port eq_smp[k] feeds tile k / 175 at its
        # pin smp[7 + k % 175], so each port takes the toggle rate and duty that the tile's own sign-off run
        # counted at that pin in its workload.
        set activity_file [readable [need SAMPLE_HOLD_ACTIVITY]]
        set channel [open $activity_file]
        set activity [dict create]
        foreach {match name density duty} [regexp -all -inline -line \
                {^set "::so::activity\((\S+)\)" \{(\S+) (\S+)\}$} [read $channel]] {
            dict set activity [string map {\\ {}} $name] [list $density $duty]
        }
        close $channel
        set period_s [expr {[get_property [get_clocks clk] period] * 1e-12}]
        set clock_density [lindex [dict get $activity clk] 0]
        foreach path $paths {
            lassign $path port pin removable kept
            if {$port eq "eq_smp_valid"} {
                set tile_pin smp_valid
            } else {
                regexp {\[([0-9]+)\]} $port -> bit
                set tile_pin "smp\[[expr {7 + $bit % 175}]\]"
            }
            if {![dict exists $activity $tile_pin]} {
                error "$activity_file has no activity for $tile_pin"
            }
            lassign [dict get $activity $tile_pin] density duty
            foreach name $removable {
                set_power_activity -pins [get_pins $name/*] -activity [expr {$density * $period_s}] -duty $duty \
                    -clock clk
            }
        }
        set totals {0.0 0.0 0.0 0.0}
        set unannotated 0
        foreach name $cells {
            set cell [get_cells $name]
            set totals [lmap total $totals part [sta::instance_power $cell [sta::cmd_scene]] { expr {$total + $part} }]
            foreach pin [get_pins -of_objects $cell] {
                if {[get_property $pin direction] in {input output} && [lindex [get_property $pin activity] 2] ne "user"} {
                    incr unannotated
                }
            }
        }
        if {$unannotated} {
            error "$unannotated pins of the hold cells have no activity from $activity_file"
        }
        lassign $totals internal switching leakage total
        lappend lines "activity $activity_file" \
            "workload_clock_ghz [format %.4f [expr {$clock_density / 2e9}]]" \
            "internal_uw [format %.2f [expr {$internal * 1e6}]]" \
            "switching_uw [format %.2f [expr {$switching * 1e6}]]" \
            "leakage_uw [format %.4f [expr {$leakage * 1e6}]]" \
            "total_uw [format %.2f [expr {$total * 1e6}]]"
    } else {
        # WITH THE HOLD CELLS
        set before [hold_slacks $pins $ports]
        set setup_before [worst_setup $ports]
        lappend lines "slack_with_cells_ps [format %.2f [worst $before]]" \
            "setup_with_cells_ps [format %.2f $setup_before]"

        # WITHOUT THEM
        # remove_buffers strips every buffer of the design, the clock tree too, when it gets no names, so it gets
        # exactly the cells found and nothing else. The nets that it joins lose their routed wires and are timed
        # with their pin loads alone, which errs towards less hold. The final stage holds the pads and their nets,
        # which remove_buffers would skip, so they are freed first.
        foreach name $cells {
            set inst [[ord::get_db_block] findInst $name]
            $inst setDoNotTouch 0
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL"} {
                    [$iterm getNet] setDoNotTouch 0
                }
            }
        }
        remove_buffers {*}$cells
        set left [lmap name $cells { expr {[[ord::get_db_block] findInst $name] ne "NULL" ? $name : [continue]} }]
        if {[llength $left]} {
            error "[llength $left] hold cells were not removed, such as [lindex $left 0]"
        }
        set after [hold_slacks $pins $ports]
        set any [hold_slacks $pins]
        set setup_without [worst_setup $ports]
        set least [expr {max(0, int(ceil(-[worst $after])))}]
        lappend lines "slack_without_cells_ps [format %.2f [worst $after]]" \
            "registers_failing_without_cells [failing $after]" \
            "setup_without_cells_ps [format %.2f $setup_without]" \
            "slack_without_cells_any_start_ps [format %.2f [worst $any]]" \
            "least_min_delay_ps $least"

        # AT THE LEAST DELAY
        # Set and timed again, and 1 ps below it, where at least one register must fail.
        if {$least == 0} {
            error "every sample register meets hold without the hold cells, so no least delay is needed"
        }
        set_sample_min_delay $ports [expr {$least - 1}]
        set below [hold_slacks $pins $ports]
        set_sample_min_delay $ports $least
        set at_least [hold_slacks $pins $ports]
        set setup_after [worst_setup $ports]
        lappend lines "slack_at_least_ps [format %.2f [worst $at_least]]" \
            "registers_failing_at_least [failing $at_least]" \
            "slack_1ps_below_least_ps [format %.2f [worst $below]]" \
            "registers_failing_1ps_below [failing $below]" \
            "setup_at_least_ps [format %.2f $setup_after]"
        if {[worst $at_least] < 0 || [worst $below] >= 0 || abs($setup_after - $setup_without) > 0.5} {
            error "the least delay of $least ps is not confirmed: hold [worst $at_least] ps at it,\
                [worst $below] ps 1 ps below, setup $setup_without ps at 0 and $setup_after ps at it"
        }

        # ESTIMATED WIRES
        # The same figure with every net estimated from the placement, the joined ones included.
        set_sample_min_delay $ports 0
        estimate_parasitics -placement
        set estimated [hold_slacks $pins $ports]
        lappend lines "slack_without_cells_estimated_ps [format %.2f [worst $estimated]]"

        set channel [open $out/registers.tsv w]
        puts $channel [join {port register port_buffer hold_cells with_cells_ps without_cells_ps} \t]
        foreach path $paths {
            lassign $path port pin removable kept
            set name [get_full_name [get_pins $pin]]
            puts $channel [join [list $port $name [join $kept ,] [join $removable ,] \
                [format %.2f [dict get $before $name]] \
                [format %.2f [dict get $after $name]]] \t]
        }
        close $channel
    }

    set channel [open $result w]
    puts $channel [join $lines \n]
    close $channel
} error]} {
    puts "Error: sample hold: $error"
    exit 1
}
puts "sample-hold-$corner: [llength $cells] cells between [llength $ports] ports and [llength $pins] registers"
exit 0
