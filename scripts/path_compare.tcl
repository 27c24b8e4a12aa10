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

proc emit {channel args} {
    puts $channel [join $args \t]
}

# Times in ps: property values come in the command units set below, a path end's own methods in seconds.
proc in_ps {value} {
    format %.4f [expr {$value * 1e3}]
}

proc si_ps {value} {
    format %.4f [expr {$value * 1e12}]
}

if {[catch {
    set out [need PATH_OUT]
    set delay [need PATH_DELAY]
    file mkdir [file dirname $out]

    # SIGN-OFF INPUTS
    # The run's libraries, database and parasitics, and the constraints as its timer held them, written in ns
    # and fF. The parasitics are read again behind the constraints, as the run did, because a net's reduced model
    # is kept from the first arrival that the constraints ask for.
    foreach lib [need PATH_LIBS] {
        read_liberty [readable $lib]
    }
    read_db [readable [need PATH_ODB]]
    set spef [readable [need PATH_SPEF]]
    read_spef $spef
    set_cmd_units -time ns -capacitance fF -resistance kohm
    read_sdc [readable [need PATH_SDC]]
    read_spef $spef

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
