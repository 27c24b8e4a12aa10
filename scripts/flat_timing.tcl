# INPUTS
# FLAT_TOP_RUN and FLAT_BLOCK_RUN are the sign-off output folders of the top and of its hardened block, both at the
# speed grade in SDM_GRADE, at which the SDC is read.
proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

proc readable {path} {
    if {![file readable $path]} {
        error "no file $path"
    }
    return $path
}

proc report_text {run} {
    set channel [open [readable $run/report.json]]
    set text [read $channel]
    close $channel
    return $text
}

proc report_value {run pattern what} {
    if {![regexp $pattern [report_text $run] -> value]} {
        error "$run/report.json has no $what"
    }
    return $value
}

proc run_inputs {run} {
    set inputs [dict create]
    foreach {match path digest} [regexp -all -inline {"([^"]+)":\s*"([0-9a-f]{64})"} [report_text $run]] {
        dict set inputs $path $digest
    }
    if {![dict size $inputs]} {
        error "$run/report.json lists no inputs"
    }
    return $inputs
}

proc run_slack {run check} {
    set name ${check}_slack_$::mode\_$::corner\_ns
    expr {1000.0 * [report_value $run "\"$name\":\\s*(-?\[0-9.eE+-\]+)" "figure $name"]}
}

proc run_date {run} {
    clock format [file mtime [readable $run/report.json]] -format "%Y-%m-%d %H:%M"
}

# Clock periods in ns and their ports, as the run's timer held them in the mode and corner.
proc run_clocks {run} {
    set file [readable $run/timing/$::mode/$::corner/effective.sdc]
    set clocks [dict create]
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {[string match "create_clock *" $line]} {
            if {![regexp -- {-name (\S+)} $line -> name] || ![regexp -- {-period ([0-9.eE+-]+)} $line -> period]
                || ![regexp {\[get_ports \{?([^\]\}]+)\}?\]} $line -> port]} {
                error "unread clock in $file: $line"
            }
            dict set clocks $name [list $period $port]
        }
    }
    close $channel
    if {![dict size $clocks]} {
        error "$file creates no clock"
    }
    return $clocks
}

proc level_of {name} {
    expr {[lsearch -exact $::copies [lindex [split $name /] 0]] >= 0 ? "block" : "top"}
}

if {[catch {
    set top_run [need FLAT_TOP_RUN]
    set block_run [need FLAT_BLOCK_RUN]
    set corner [need FLAT_CORNER]
    set sdc [readable [need FLAT_SDC]]
    set report_file [need FLAT_REPORT]
    file mkdir [file dirname $report_file]
    set grade [need SDM_GRADE]
    set mode [expr {[info exists ::env(FLAT_MODE)] ? $::env(FLAT_MODE) : "func"}]
    set top [report_value $top_run {"top":\s*"([^"]+)"} "top name"]
    set block [report_value $block_run {"top":\s*"([^"]+)"} "top name"]
    set top_alone [dict create setup [run_slack $top_run setup] hold [run_slack $top_run hold]]
    set block_alone [dict create setup [run_slack $block_run setup] hold [run_slack $block_run hold]]

    # Both runs must have read the same layout of the block, or the netlists and parasitics below do not belong
    # together.
    set top_inputs [run_inputs $top_run]
    set shared 0
    dict for {path digest} [run_inputs $block_run] {
        if {[file extension $path] in {.gds .def .odb} && [dict exists $top_inputs $path]} {
            if {[dict get $top_inputs $path] ne $digest} {
                error "the two sign-off runs read different versions of $path"
            }
            incr shared
        }
    }
    if {!$shared} {
        error "the two sign-off runs share no layout file, so they cannot be matched"
    }

    # LIBRARIES
    # Every Vt of the kit is read, so that each cell of either level finds its view.
    source flow/lib/kit.tcl
    set library_corner ""
    foreach {flow_corner tag} $kit_corner_tag {
        if {$tag eq $corner} {
            set library_corner $flow_corner
        }
    }
    if {$library_corner eq ""} {
        error "corner $corner is none of [dict values $kit_corner_tag]"
    }
    set vts [dict keys $kit_vt_suffix]
    read_lef $kit_tech_lef
    foreach lef [kit_cell_lefs $vts] {
        read_lef $lef
    }
    define_corners $corner
    read_liberty -corner $corner [kit_libs $library_corner $vts]

    # NETLISTS
    # The block is linked as a module, not as a macro, and the hierarchy is kept for its parasitics.
    read_verilog [readable $block_run/layout/final.v]
    read_verilog [readable $top_run/layout/final.v]
    link_design -hier $top

    # Copies of a module are uniquified as BLOCK_INSTANCE.
    set copies {}
    foreach child [[[ord::get_db_block] getTopModule] getChildren] {
        set module [[$child getMaster] getName]
        if {$module eq $block || $module eq "${block}_[$child getName]"} {
            lappend copies [$child getName]
        }
    }
    if {$copies eq ""} {
        error "$top holds no instance of $block"
    }

    # PARASITICS
    read_spef [readable $top_run/parasitics/$corner.spef]
    foreach copy $copies {
        read_spef -path $copy [readable $block_run/parasitics/$corner.spef]
    }

    # Drivers with no load need no parasitics, such as unread ports and unused outputs of cells.
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set missing {}
    set kind ""
    foreach line [split $annotation \n] {
        if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
            set kind [expr {$partial eq "" ? "none" : "partial"}]
            continue
        }
        set name [string trim $line]
        if {$name eq ""} {
            continue
        }
        if {$kind eq ""} {
            error "unread line of the parasitic annotation: $line"
        }
        set pin [expr {[string first / $name] < 0 ? [get_ports -quiet $name] : [get_pins -quiet $name]}]
        if {$pin eq ""} {
            error "unread line of the parasitic annotation: $line"
        }
        set net [get_nets -quiet -of_objects $pin]
        set connected 0
        if {$net ne ""} {
            set connected [expr {[llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
        }
        if {$kind eq "partial" || $connected > 1} {
            lappend missing $name
        }
    }
    if {$missing ne ""} {
        error "[llength $missing] loaded nets lack parasitics, such as [lrange $missing 0 2]"
    }

    # CONSTRAINTS
    # The top's sign-off takes the mean clock arrival over the top's own registers, because the copies are macros
    # there. So the clock into every copy is cut while the SDC picks its reference pins, and port budgets count from
    # the same registers as at sign-off.
    set block_clocks [lmap entry [dict values [run_clocks $block_run]] { lindex $entry 1 }]
    set clock_drivers {}
    foreach copy $copies {
        foreach port $block_clocks {
            set net [get_nets -of_objects [get_pins $copy/$port]]
            foreach pin [get_pins -of_objects $net] {
                set name [get_full_name $pin]
                if {[get_property $pin is_hierarchical] && [level_of $name] eq "block"} {
                    continue
                }
                if {[get_property $pin direction] ne "output"} {
                    error "the clock of $copy/$port also reaches $name"
                }
                lappend clock_drivers [get_cells -of_objects $pin]
            }
        }
    }
    if {[llength $clock_drivers] != [llength $copies] * [llength $block_clocks]} {
        error "found [llength $clock_drivers] drivers of the clocks of [llength $copies] copies of $block"
    }
    foreach driver $clock_drivers {
        set_disable_timing $driver
    }
    set ::env(SIGNOFF_MODE) $mode
    set ::clock_tree_built 1
    read_sdc $sdc
    foreach driver $clock_drivers {
        unset_disable_timing $driver
    }
    set_propagated_clock [all_clocks]

    # Every figure below is in ps, whatever the time unit of the libraries.
    set ps [expr {[sta::time_ui_sta 1.0] / 1e-12}]

    # GRADE
    # The SDC at the grade must give every clock the period that each run timed, or a run is of another grade.
    foreach run [list $top_run $block_run] {
        dict for {name entry} [run_clocks $run] {
            set clock [get_clocks -quiet $name]
            if {$clock eq ""} {
                error "the SDC at $grade creates no clock $name, which $run timed"
            }
            set period [expr {$ps * [get_property $clock period]}]
            set timed [expr {1000.0 * [lindex $entry 0]}]
            if {abs($period - $timed) > 0.01} {
                error "the SDC at $grade sets $name to [format %.2f $period] ps, $run timed it at\
                    [format %.2f $timed] ps"
            }
        }
    }
    set grade_period [expr {$ps * [get_property [get_clocks clk] period]}]

    # SLACK BY LEVEL
    set setup_wns [expr {$ps * [worst_slack -max]}]
    set setup_tns [expr {$ps * [total_negative_slack -max]}]
    set hold_wns [expr {$ps * [worst_slack -min]}]
    set hold_tns [expr {$ps * [total_negative_slack -min]}]
    foreach level {top block} {
        foreach check {setup hold} {
            set worst($level,$check) Inf
            set total($level,$check) 0.0
        }
    }
    foreach pin [sta::endpoints] {
        set level [level_of [get_full_name $pin]]
        foreach {check property} {setup slack_max hold slack_min} {
            set slack [get_property $pin $property]
            if {![string is double -strict $slack]} {
                error "endpoint [get_full_name $pin] has slack '$slack'"
            }
            if {$slack == Inf} {
                continue
            }
            set slack [expr {$ps * $slack}]
            set worst($level,$check) [expr {min($worst($level,$check), $slack)}]
            if {$slack < 0} {
                set total($level,$check) [expr {$total($level,$check) + $slack}]
            }
        }
    }

    # CLOCK ARRIVAL
    # Mean of the early and late arrival of the rising edge at each register.
    set arrival_lines {}
    foreach clock [all_clocks] {
        set times(top) {}
        set times(block) {}
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            set early [get_property $pin arrival_min_rise]
            set late [get_property $pin arrival_max_rise]
            if {[string is double -strict $early] && [string is double -strict $late]} {
                lappend times([level_of [get_full_name $pin]]) [expr {$ps * ($early + $late) / 2}]
            }
        }
        foreach level {top block} name [list $top $block] {
            set count [llength $times($level)]
            if {$count} {
                lappend arrival_lines [format "%-10s %-12s %7d %7.1f %7.1f %7.1f" [get_full_name $clock] $name $count \
                    [expr {[tcl::mathop::+ {*}$times($level)] / $count}] [tcl::mathfunc::min {*}$times($level)] \
                    [tcl::mathfunc::max {*}$times($level)]]
            }
        }
    }

    # REPORT
    set lines {}
    lappend lines "Flat timing of $top with [llength $copies] copies of $block at the $grade grade, mode $mode\
        (clk [format %.2f $grade_period] ps), corner $corner"
    lappend lines "  top:   $top_run (report.json of [run_date $top_run])"
    lappend lines "  block: $block_run (report.json of [run_date $block_run])"
    lappend lines ""
    lappend lines "Clock arrival at registers (ps)"
    lappend lines [format "%-10s %-12s %7s %7s %7s %7s" clock level count mean least most]
    lappend lines {*}$arrival_lines
    lappend lines ""
    lappend lines "Slack (ps), flat against each level's own sign-off"
    set row "%-22s %9s %10s %9s %10s %12s %11s"
    lappend lines [format $row endpoints "setup WNS" "setup TNS" "hold WNS" "hold TNS" "setup alone" "hold alone"]
    lappend lines [format $row "all" [format %.1f $setup_wns] [format %.1f $setup_tns] [format %.1f $hold_wns] \
        [format %.1f $hold_tns] - -]
    foreach level {block top} name [list $block $top] alone [list $block_alone $top_alone] {
        lappend lines [format $row "in $name" [format %.1f $worst($level,setup)] [format %.1f $total($level,setup)] \
            [format %.1f $worst($level,hold)] [format %.1f $total($level,hold)] \
            [format %.1f [dict get $alone setup]] [format %.1f [dict get $alone hold]]]
    }
    lappend lines ""
    report_checks -path_delay max -format end -group_path_count 10 > $report_file.setup
    report_checks -path_delay max -group_path_count 3 -fields {slew cap} >> $report_file.setup
    report_checks -path_delay min -format end -group_path_count 10 > $report_file.hold
    report_checks -path_delay min -group_path_count 3 -fields {slew cap} >> $report_file.hold
} error]} {
    puts "Error: flat timing cannot run: $error"
    puts "flat-timing: 0 passed, 1 failed"
    exit 1
}

# VERDICT
set passed 0
set failed 0
foreach {check wns} [list setup $setup_wns hold $hold_wns] {
    if {$wns >= 0} {
        incr passed
        lappend lines [format "PASS  %-6s %.1f ps" $check $wns]
    } else {
        incr failed
        lappend lines [format "FAIL  %-6s %.1f ps, paths in %s.%s" $check $wns $report_file $check]
    }
}
lappend lines "flat-timing-$grade-$mode-$corner: $passed passed, $failed failed"
set channel [open $report_file w]
foreach line $lines {
    puts $line
    puts $channel $line
}
close $channel
exit [expr {$failed ? 1 : 0}]
