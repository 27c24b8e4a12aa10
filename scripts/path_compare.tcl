source [file join [file dirname [info script]] signoff_inputs.tcl]

# A register by its bit name, without the suffix that synthesis adds for its cell type ($_SDFFE_PP0P_ and the like),
# so that one bit can be found in two netlists whose registers map to different cells.
proc register_bit {name} {
    regsub {\$_[A-Z]+_[A-Z0-9]+_$} $name {}
}

proc same_register {name registers} {
    set bit [register_bit $name]
    set found {}
    foreach cell $registers {
        if {[register_bit [get_full_name $cell]] eq $bit} {
            lappend found $cell
        }
    }
    if {[llength $found] != 1} {
        error "the layout has [llength $found] registers $bit, where the other has $name"
    }
    return [lindex $found 0]
}

proc cell_pin {cell name} {
    set wanted "[get_full_name $cell]/$name"
    foreach pin [get_pins -of_objects $cell] {
        if {[get_full_name $pin] eq $wanted} {
            return $pin
        }
    }
    error "[get_full_name $cell] has no pin $name"
}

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
        set block [[ord::get_db_block] getName]
        if {$block ne [need PATH_LEVEL]} {
            error "[need PATH_ODB] holds $block, not [need PATH_LEVEL]"
        }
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
    set from [need PATH_FROM]
    set to [expr {[info exists ::env(PATH_TO)] ? $::env(PATH_TO) : ""}]
    set same [expr {[info exists ::env(PATH_SAME)] && $::env(PATH_SAME) eq "1"}]
    set registers [all_registers -cells]
    set through [get_ports -quiet $from]
    if {[llength $through] > 1} {
        error "$from names [llength $through] ports"
    }

    if {[llength $through] == 1} {
        set kind port
        set options [list -through $through -path_delay $delay]
    } elseif {$same} {
        # The start and end pins of the other layout's path, found here by their register bits.
        set kind register
        set start_pin [cell_pin [same_register [file dirname $from] $registers] [file tail $from]]
        set options [list -from [$start_pin instance] -through $start_pin -path_delay $delay]
    } else {
        # A register start may be named by its clock pins, its output pins or its instances.
        set kind register
        set start_cells {}
        set start_outputs {}
        set clock_pins [all_registers -clock_pins]
        set output_pins [all_registers -output_pins]
        foreach pin [get_pins -quiet $from] {
            if {$pin in $clock_pins} {
                lappend start_cells [$pin instance]
            } elseif {$pin in $output_pins} {
                lappend start_cells [$pin instance]
                lappend start_outputs $pin
            }
        }
        foreach cell [get_cells -quiet $from] {
            if {$cell in $registers} {
                lappend start_cells $cell
            }
        }
        if {![llength $start_cells]} {
            error "$from names no input port, register, or clock or output pin of a register"
        }
        set options [list -from [lsort -unique $start_cells] -path_delay $delay]
        if {[llength $start_outputs]} {
            lappend options -through $start_outputs
        }
    }

    if {$to ne "" && $same} {
        lappend options -to [cell_pin [same_register [file dirname $to] $registers] [file tail $to]]
    } elseif {$to ne ""} {
        set end_pins [get_pins -quiet $to]
        if {![llength $end_pins]} {
            foreach cell [get_cells -quiet $to] {
                if {$cell in $registers} {
                    lappend end_pins $cell
                }
            }
        }
        if {![llength $end_pins]} {
            error "$to names no pin or register"
        }
        lappend options -to $end_pins
    }
    set order [expr {$kind eq "register" ? "-sort_by_slack" : ""}]
    set path_end [lindex [find_timing_paths {*}$options {*}$order] 0]
    if {$path_end eq "" || [$path_end is_unconstrained]} {
        error "no timed $delay path from $from[expr {$to ne "" ? " to $to" : ""}]"
    }
    set points [get_property $path_end points]
    set first [lindex $points 0]
    set end_pin [get_property [lindex $points end] pin]

    set channel [open $out w]
    emit $channel kind $kind
    emit $channel start [get_full_name [get_property $first pin]]
    emit $channel end [get_full_name $end_pin]
    emit $channel check [$path_end check_role]
    emit $channel slack [in_ps [get_property $path_end slack]]
    emit $channel worst $worst
    emit $channel start_arrival [in_ps [get_property $first arrival]]
    emit $channel arrival [si_ps [$path_end data_arrival_time]]
    emit $channel required [si_ps [$path_end data_required_time]]
    emit $channel capture_latency [si_ps [$path_end target_clk_delay]]
    # The capture edge of a single-cycle check, a period after the launch for setup and with it for hold.
    set launch_edge [si_ps [[$path_end target_clk_edge] time]]
    set edge $launch_edge
    if {$delay eq "max"} {
        set edge [expr {$edge + [in_ps [get_property [$path_end target_clk] period]]}]
    }
    emit $channel capture_edge [format %.4f $edge]
    emit $channel check_time [si_ps [$path_end margin]]
    emit $channel capture_pin [get_full_name [[$path_end target_clk_path] pin]]

    if {$kind eq "register"} {
        set start_cell [[get_property $first pin] instance]
        set clock [$path_end target_clk]
        set edge_name [expr {[[$path_end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
        set start_clock [get_full_name [get_property $path_end startpoint_clock]]
        emit $channel launch_edge $launch_edge
        emit $channel start_master [get_property $start_cell ref_name]
    }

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

    # The launch clock is read as the arrival at the start register's clock pin. That holds only for a register
    # of the capture clock that launches on the same transition, as in a single-cycle check.
    if {$kind eq "register"} {
        if {$start_clock ne [get_full_name $clock]
            || $start_cell ni [all_registers -cells -${edge_name}_clock $clock]} {
            error "[get_full_name $start_cell] does not launch on the $edge_name edge of [get_full_name $clock]"
        }
        set clock_pins [all_registers -clock_pins -${edge_name}_clock $clock]
        set launch_pins {}
        foreach pin [get_pins -of_objects $start_cell] {
            if {$pin in $clock_pins} {
                lappend launch_pins $pin
            }
        }
        if {[llength $launch_pins] != 1} {
            error "[get_full_name $start_cell] has [llength $launch_pins] clock pins"
        }
        emit $channel launch_pin [get_full_name [lindex $launch_pins 0]]
        emit $channel launch_clock [in_ps [get_property [lindex $launch_pins 0] arrival_${delay}_$edge_name]]
    }

    # The worst path into the same end from any start, which the run recorded for that end.
    if {$kind eq "register"} {
        set end_worst [lindex [find_timing_paths -to $end_pin -path_delay $delay] 0]
        if {$end_worst eq ""} {
            error "no timed $delay path into [get_full_name $end_pin]"
        }
        emit $channel end_worst [in_ps [get_property $end_worst slack]]
        emit $channel end_worst_start [get_full_name [get_property $end_worst startpoint]]
    }
    close $channel

    report_checks {*}$options -format full_clock_expanded -fields {slew cap fanout} -digits 4 > [file rootname $out].rpt
} message]} {
    puts "Error: path compare: $message"
    exit 1
}
