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

# SIGN-OFF RUN
# The database and parasitics of a sign-off output folder at one of its corners (SS, TT or FF), with the kit's
# libraries of that corner and the hardened blocks' views. The run keeps its own copies of the kit libraries that
# it had to mend, and those are read in place of the kit's.
proc boundary_read_run {run corner macro_libs} {
    uplevel #0 source flow/lib/kit.tcl
    set library_corner ""
    foreach {flow_corner tag} $::kit_corner_tag {
        if {$tag eq $corner} {
            set library_corner $flow_corner
        }
    }
    if {$library_corner eq ""} {
        error "corner $corner is none of [dict values $::kit_corner_tag]"
    }
    define_corners $corner
    foreach lib [kit_libs $library_corner [dict keys $::kit_vt_suffix]] {
        if {[file readable $run/liberty$lib]} {
            set lib $run/liberty$lib
        }
        read_liberty -corner $corner $lib
    }
    foreach lib $macro_libs {
        read_liberty -corner $corner [readable $lib]
    }
    read_db [readable $run/layout/final.odb]
    read_spef [readable $run/parasitics/$corner.spef]
}

# PORT GROUPS
# Worst setup and hold slack of each port group, from its inputs and to its outputs, as lines of
# GROUP CHECK DIRECTION SLACK_PS PORT. GROUPS_FILE has a group a line, its name and then its port patterns, separated
# by tabs. A port with no timed path, such as one held by case analysis or one that nothing reads, adds nothing.
proc boundary_group_slack {groups_file out_file} {
    set ps [expr {[sta::time_ui_sta 1.0] / 1e-12}]
    set groups [open $groups_file]
    set channel [open $out_file w]
    foreach line [split [read $groups] \n] {
        if {$line eq ""} {
            continue
        }
        set patterns [lassign [split $line \t] group]
        foreach direction {input output} option {-from -to} point {startpoint endpoint} {
            set ports [get_ports -quiet $patterns -filter "direction == $direction"]
            if {$ports eq ""} {
                continue
            }
            foreach delay {max min} check {setup hold} {
                set worst ""
                foreach end [find_timing_paths $option $ports -path_delay $delay -group_path_count 1 -sort_by_slack] {
                    set slack [get_property $end slack]
                    if {$worst eq "" || $slack < [lindex $worst 0]} {
                        set worst [list $slack [get_full_name [get_property $end $point]]]
                    }
                }
                if {$worst ne ""} {
                    puts $channel [join [list $group $check $direction \
                        [format %.2f [expr {$ps * [lindex $worst 0]}]] [lindex $worst 1]] \t]
                }
            }
        }
    }
    close $channel
    close $groups
}
