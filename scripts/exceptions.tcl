# INPUTS
# FLOW_LEVEL and FLOW_BUILD name the level and the folder of its final database. EXCEPTIONS_MODE is a sign-off mode,
# read at the speed grade in SDM_GRADE, or layout for the flow's own reading of the SDC with no mode or grade set.
# EXCEPTIONS_OUT is the table written, and EXCEPTIONS_SDC may name another copy of the level's SDC.
proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

# ONE EXCEPTION
# The paths of one exception are found with that exception taken back and every other constraint in place, so an
# endpoint counts where this exception decides the check. It is then set again as the SDC set it.
proc exception_sides {command words} {
    set setup [expr {"-setup" in $words}]
    set hold [expr {"-hold" in $words}]
    switch $command {
        set_max_delay {
            return {max -setup}
        }
        set_min_delay {
            return {min -hold}
        }
        set_false_path {
            if {$setup && !$hold} {
                return {max -setup}
            }
            if {$hold && !$setup} {
                return {min -hold}
            }
            return {min_max {}}
        }
        set_multicycle_path {
            # A setup multicycle moves the hold check with it.
            if {$hold} {
                return {min -hold}
            }
            return {min_max {}}
        }
    }
    error "$command cannot be counted"
}

proc exception_points {words} {
    set points {}
    for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        if {[regexp {^-(rise_|fall_)?(from|through|to)$} $word]} {
            incr index
            lappend points $word [lindex $words $index]
        } elseif {$word in {-comment}} {
            incr index
        }
    }
    if {$points eq ""} {
        error "an exception with no -from, -through or -to cannot be counted"
    }
    return $points
}

proc reached {points delay} {
    set limit 1000000
    set ends [find_timing_paths {*}$points -path_delay $delay -unconstrained -endpoint_path_count 1 \
        -group_path_count $limit]
    if {[llength $ends] >= $limit} {
        error "more than $limit path ends"
    }
    set found [dict create]
    foreach end $ends {
        set name [get_full_name [get_property $end endpoint]]
        set checked [expr {![$end is_unconstrained]}]
        if {![dict exists $found $name] || $checked} {
            dict set found $name $checked
        }
    }
    return $found
}

# The exception commands of the session, one per line, to show that taking one back and setting it again left
# every other exception as it was.
proc exception_state {file} {
    write_sdc -no_timestamp $file
    set channel [open $file]
    set text [string map [list "\\\n" " "] [read $channel]]
    close $channel
    set lines {}
    foreach line [split $text \n] {
        if {[regexp {^(set_false_path|set_multicycle_path|set_max_delay|set_min_delay|set_clock_groups)\s} $line]} {
            lappend lines [regsub -all {\s+} $line " "]
        }
    }
    return [lsort $lines]
}

if {[catch {
    set mode [need EXCEPTIONS_MODE]
    set grade [need SDM_GRADE]
    set out [need EXCEPTIONS_OUT]
    file mkdir [file dirname $out]
    set build [need FLOW_BUILD]
    if {![file readable $build/6_final.odb]} {
        error "no file $build/6_final.odb"
    }

    # DESIGN
    # One corner is enough, since which paths exist does not depend on delays.
    set flow_corners {slow}
    source flow/lib/setup.tcl
    flow_read_stage 6_final
    if {[info exists ::env(EXCEPTIONS_SDC)] && $::env(EXCEPTIONS_SDC) ne ""} {
        set design_sdc $::env(EXCEPTIONS_SDC)
    }

    # CONSTRAINTS
    # The SDC is sourced rather than read, so that each command knows its line.
    unset -nocomplain ::env(SIGNOFF_MODE) ::env(SDM_GRADE)
    if {$mode eq "layout"} {
        set grade none
    } else {
        set ::env(SIGNOFF_MODE) $mode
        set ::env(SDM_GRADE) $grade
    }
    set ::clock_tree_built 1
    set recorded {}
    foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups
                     set_case_analysis set_disable_timing} {
        rename $command ::original_$command
        proc $command args [format {
            set frame [info frame -1]
            if {[dict get $frame type] ne "source"} {
                error "%1$s is not called from the constraints file"
            }
            lappend ::recorded [list %1$s [file tail [dict get $frame file]]:[dict get $frame line] $args]
            uplevel 1 [list ::original_%1$s {*}$args]
        } $command]
    }
    utl::teeStringBegin
    uplevel #0 [list source $design_sdc]
    set text [utl::teeStringEnd]
    set faults [regexp -all -inline -line {^\[WARNING STA-[0-9]+\] .*(?:not found|does nothing|no objects|empty).*$} $text]
    if {$faults ne ""} {
        error "[llength $faults] commands of $design_sdc match nothing:\n[join $faults \n]"
    }
    set_propagated_clock [all_clocks]

    # ENDPOINTS TIMED IN THIS MODE
    set timed 0
    foreach pin [sta::endpoints] {
        set late [get_property $pin slack_max]
        set early [get_property $pin slack_min]
        if {![string is double -strict $late] || ![string is double -strict $early]} {
            error "endpoint [get_full_name $pin] has slack '$late' '$early'"
        }
        if {$late != Inf || $early != Inf} {
            incr timed
        }
    }

    # COUNT
    set state_file $out.sdc
    set state [exception_state $state_file]
    set lines [list [join [list mode $mode $timed] \t] [join [list grade $grade] \t]]
    set excepted [dict create]
    foreach entry $recorded {
        lassign $entry command where words
        if {$command in {set_case_analysis set_disable_timing}} {
            lappend lines [join [list modifier $where $command] \t]
            continue
        }
        lassign [exception_sides $command $words] delay side
        set points [exception_points $words]
        unset_path_exceptions {*}$side {*}$points
        set found [dict create]
        foreach check [expr {$delay eq "min_max" ? {max min} : [list $delay]}] {
            dict for {name checked} [reached $points $check] {
                if {![dict exists $found $name] || $checked} {
                    dict set found $name $checked
                }
            }
        }
        ::original_$command {*}$words
        if {[exception_state $state_file] ne $state} {
            error "$where: setting the exception again did not restore the constraints"
        }
        set checked [llength [lsearch -all [dict values $found] 1]]
        lappend lines [join [list exception $where $command $delay [dict size $found] $checked] \t]
        foreach name [lsort [dict keys $found]] {
            lappend lines [join [list endpoint $where $name] \t]
            dict set excepted $name 1
        }
    }
    lappend lines [join [list excepted $mode [dict size $excepted]] \t]
    lappend lines done
    set channel [open $out w]
    puts $channel [join $lines \n]
    close $channel
} error]} {
    puts "Error: the exception count cannot run: $error"
    exit 1
}
puts "exceptions-$mode: grade $grade, [llength [lsearch -all $lines exception\t*]] exceptions, $timed endpoints timed"
exit 0
