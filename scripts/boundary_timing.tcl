# INPUTS
# BOUNDARY_RUN is the top's sign-off output folder, read at BOUNDARY_CORNER in BOUNDARY_MODE with the SDC at the grade
# in SDM_GRADE. BOUNDARY_MACRO_LIBS are the hardened block's views for the corner, which the driver has checked
# against the run's record of its inputs.
source scripts/boundary_session.tcl

proc emit {channel args} {
    puts $channel [join $args \t]
}

# Times in ps, whatever the unit of the libraries.
proc in_ps {value} {
    if {![string is double -strict $value]} {
        error "a time of '$value'"
    }
    if {abs($value) > 1e29} {
        return inf
    }
    format %.2f [expr {$value * [sta::time_ui_sta 1.0] / 1e-12}]
}

if {[catch {
    set mode [need BOUNDARY_MODE]
    set out [need BOUNDARY_OUT]
    file mkdir $out
    boundary_read_run [need BOUNDARY_RUN] [need BOUNDARY_CORNER] [need BOUNDARY_MACRO_LIBS]

    # CONSTRAINTS OF THE MODE
    set ::env(SIGNOFF_MODE) $mode
    set ::clock_tree_built 1
    need SDM_GRADE
    read_sdc [readable [need BOUNDARY_SDC]]
    set_propagated_clock [all_clocks]
    write_sdc -digits 6 $out/constraints.sdc

    set channel [open $out/worst.tsv w]
    emit $channel setup [in_ps [worst_slack -max]]
    emit $channel hold [in_ps [worst_slack -min]]
    emit $channel time_unit_ps [in_ps 1.0]
    close $channel

    # SIGNAL PORTS
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set signal_ports {}
    set channel [open $out/ports.tsv w]
    foreach port [get_ports *] {
        if {[get_full_name $port] ni $clock_ports && [get_property $port direction] in {input output}} {
            lappend signal_ports $port
            emit $channel [get_full_name $port] [get_property $port direction]
        }
    }
    close $channel

    boundary_group_slack [readable [need BOUNDARY_GROUPS]] $out/slack.tsv

    # PORT REGISTERS
    # The registers whose data pins an input reaches, or whose outputs reach an output, through logic alone, with
    # the early and late arrival of the rising clock edge at each. Hardened blocks are left out.
    set register_clock [dict create]
    foreach clock [all_clocks] {
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell is_macro]} {
                continue
            }
            dict set register_clock [get_full_name $cell] [list [get_full_name $clock] $pin]
        }
    }
    set channel [open $out/registers.tsv w]
    foreach port $signal_ports {
        set name [get_full_name $port]
        if {[get_property $port direction] eq "input"} {
            set pins [get_fanout -from $port -endpoints_only]
        } else {
            set pins [get_fanin -to $port -startpoints_only]
        }
        set seen {}
        foreach pin $pins {
            if {[get_property $pin is_port]} {
                continue
            }
            set cell [get_full_name [get_cells -of_objects $pin]]
            if {![dict exists $register_clock $cell] || $cell in $seen} {
                continue
            }
            lappend seen $cell
            lassign [dict get $register_clock $cell] clock clock_pin
            emit $channel $name $cell $clock [in_ps [get_property $clock_pin arrival_min_rise]] \
                [in_ps [get_property $clock_pin arrival_max_rise]]
        }
    }
    close $channel

    report_checks -path_delay max -format end -group_path_count 20 > $out/setup.rpt
    report_checks -path_delay min -format end -group_path_count 20 > $out/hold.rpt
} error]} {
    puts "Error: boundary timing cannot run: $error"
    exit 1
}
puts "boundary timing: $mode [need BOUNDARY_CORNER] written to $out"
