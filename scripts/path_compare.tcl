source [file join [file dirname [info script]] signoff_inputs.tcl]

if {[catch {
    set out [need PATH_OUT]
    set delay [need PATH_DELAY]
    file mkdir [file dirname $out]

    if {[info exists ::env(PATH_STAGE)] && $::env(PATH_STAGE) ne ""} {
        # A layout stage before routing, timed as the flow times it there: the run's libraries and constraints,
        # wires estimated from the placement with the clock on M5, and an ideal clock until the tree is built.
        foreach lib [need PATH_LIBS] {
            read_liberty [readable $lib]
        }
        read_db [readable [need PATH_ODB]]
        set_cmd_units -time ns -capacitance fF -resistance kohm
        read_sdc [readable [need PATH_SDC]]
        source [readable [need PATH_RC_SCRIPT]]
        set_wire_rc -clock -layer M5
        if {[need PATH_STAGE] eq "placed"} {
            unset_propagated_clock [all_clocks]
        }
        estimate_parasitics -placement
    } else {
        read_signoff_inputs [need PATH_LIBS] [need PATH_ODB] [readable [need PATH_SPEF]] [need PATH_SDC]
    }

    # THE PATH
    # Any other search frees the path ends found before it, so the worst slack is read first.
    set worst [in_ps [worst_slack -$delay]]
    set through [get_ports -quiet [need PATH_FROM]]
    if {[llength $through] != 1} {
        error "[need PATH_FROM] names [llength $through] ports"
    }
    set options [list -through $through -path_delay $delay]
    if {[info exists ::env(PATH_TO)] && $::env(PATH_TO) ne ""} {
        set end_pins [get_pins -quiet $::env(PATH_TO)]
        if {![llength $end_pins]} {
            error "$::env(PATH_TO) names no pin"
        }
        lappend options -to $end_pins
    }
    set path_end [lindex [find_timing_paths {*}$options] 0]
    if {$path_end eq "" || [$path_end is_unconstrained]} {
        error "no timed $delay path from [need PATH_FROM]"
    }
    set points [get_property $path_end points]
    set first [lindex $points 0]
    set end_pin [get_property [lindex $points end] pin]

    set channel [open $out w]
    emit $channel end [get_full_name $end_pin]
    emit $channel check [$path_end check_role]
    emit $channel slack [in_ps [get_property $path_end slack]]
    emit $channel worst $worst
    emit $channel start_arrival [in_ps [get_property $first arrival]]
    emit $channel arrival [si_ps [$path_end data_arrival_time]]
    emit $channel required [si_ps [$path_end data_required_time]]
    emit $channel capture_latency [si_ps [$path_end target_clk_delay]]
    # The capture edge of a single-cycle check, a period after the launch for setup and with it for hold.
    set edge [si_ps [[$path_end target_clk_edge] time]]
    if {$delay eq "max"} {
        set edge [expr {$edge + [in_ps [get_property [$path_end target_clk] period]]}]
    }
    emit $channel capture_edge [format %.4f $edge]
    emit $channel check_time [si_ps [$path_end margin]]
    emit $channel capture_pin [get_full_name [[$path_end target_clk_path] pin]]

    # Each step of the data path: the wire into an instance, then its cell, then the wire into the register.
    set previous [get_property $first arrival]
    foreach point [lrange $points 1 end] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set step [in_ps [expr {$arrival - $previous}]]
        if {[get_property $pin direction] eq "output"} {
            set instance [$pin instance]
            emit $channel cell [get_full_name $instance] [get_property $instance ref_name] $step
        } else {
            emit $channel wire [get_full_name $pin] $step
        }
        set previous $arrival
    }
    close $channel

    report_checks {*}$options -format full_clock_expanded -fields {slew cap fanout} -digits 4 > [file rootname $out].rpt
} message]} {
    puts "Error: path compare: $message"
    exit 1
}
