source [file join [file dirname [info script]] signoff_inputs.tcl]

# Early and late arrival of the clock's rising edge at a register's clock pin, in ps from the edge at the source.
proc clock_arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
        if {$path eq "NULL" || ![string match "*(clock prop*" [$path tag]]} {
            return [list "" ""]
        }
        lappend times [si_ps [$path arrival]]
    }
    return $times
}

proc net_name {pin} {
    set net [$pin net]
    expr {$net eq "NULL" ? "" : [get_full_name $net]}
}

proc worst_path {channel label options} {
    set ends [find_timing_paths {*}$options -group_path_count 1000 -sort_by_slack]
    set path_end [lindex $ends 0]
    if {$path_end eq "" || [$path_end is_unconstrained]} {
        emit $channel path $label none
        return
    }
    set points [get_property $path_end points]
    emit $channel path $label [$path_end check_role] [in_ps [get_property $path_end slack]] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property [lindex $points end] pin]]
}

if {[catch {
    set out [need SINK_OUT]
    file mkdir [file dirname $out]

    read_signoff_inputs [need SINK_LIBS] [need SINK_ODB] [readable [need SINK_SPEF]] [need SINK_SDC]

    # Checks that the run's timer turned on beside its constraints
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1

    set channel [open $out w]
    emit $channel worst max [in_ps [worst_slack -max]]
    emit $channel worst min [in_ps [worst_slack -min]]

    # FLOP AND LEAF
    set flop [get_cells -quiet [need SINK_FLOP]]
    if {[llength $flop] != 1} {
        error "[need SINK_FLOP] names [llength $flop] instances"
    }
    set leaf [get_nets -quiet [need SINK_LEAF]]
    if {[llength $leaf] != 1} {
        error "[need SINK_LEAF] names [llength $leaf] nets"
    }
    set clock_pin [get_pins -of_objects $flop -filter "is_register_clock==1"]
    if {[llength $clock_pin] != 1} {
        error "[need SINK_FLOP] has [llength $clock_pin] clock pins"
    }
    emit $channel flop [get_full_name $flop] [get_property $flop ref_name] [get_full_name $clock_pin] \
        [net_name $clock_pin] {*}[clock_arrival $clock_pin]
    foreach pin [get_pins -of_objects $flop] {
        emit $channel flop_pin [get_property $pin lib_pin_name] [net_name $pin]
    }

    # SINKS OF THE LEAF
    foreach pin [get_pins -of_objects $leaf -filter "direction==input"] {
        emit $channel sink [get_full_name $pin] [get_property [$pin instance] ref_name] {*}[clock_arrival $pin]
    }

    # PATHS INTO AND OUT OF THE FLOP
    # Each search frees the path ends of the one before, so every line is written as it is found.
    set name [get_full_name $flop]
    foreach delay {max min} {
        foreach {label pin} {data D reset RESETN} {
            set target [get_pins -quiet $name/$pin]
            if {![llength $target]} {
                error "$name has no pin $pin"
            }
            worst_path $channel "$label $delay" [list -to $target -path_delay $delay]
        }
        set output [get_pins -of_objects $flop -filter "direction==output"]
        worst_path $channel "output $delay" [list -from $clock_pin -through $output -path_delay $delay]
    }
    close $channel
} message]} {
    puts "Error: eco sink: $message"
    exit 1
}
