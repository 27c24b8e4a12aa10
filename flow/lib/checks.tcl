# CONSTRAINTS
# A name in the SDC that matches nothing, or a command left with nothing to act on, stops the flow.
proc check_read_sdc {file} {
    utl::teeStringBegin
    read_sdc $file
    set text [utl::teeStringEnd]
    set faults [regexp -all -inline -line {^\[WARNING STA-[0-9]+\] .*(?:not found|does nothing|no objects|empty).*$} $text]
    if {$faults ne ""} {
        error "constraints: [llength $faults] commands of $file match nothing:\n[join $faults \n]"
    }
}

# Every endpoint timed, every input and output delayed, every register clocked. The inputs that a level lists in
# design_async_inputs are bounded by set_max_delay instead of an input delay, and exactly those may lack one.
proc check_constrained {} {
    set async [expr {[info exists ::design_async_inputs] ? [lsort $::design_async_inputs] : {}}]
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -multiple_clock \
        -loops -generated_clocks
    set text [utl::teeStringEnd]
    set faults {}
    set undelayed {}
    set unclocked {}
    set listing ""
    foreach line [split $text \n] {
        if {[regexp {^Warning: There (?:is|are) [0-9]+ input ports? missing set_input_delay} $line]} {
            set listing inputs
        } elseif {[regexp {^Warning: There (?:is|are) [0-9]+ unclocked register/latch pins?} $line]} {
            set listing clocks
        } elseif {$listing eq "inputs" && [regexp {^\s+(\S+)\s*$} $line -> port]} {
            lappend undelayed $port
        } elseif {$listing eq "clocks" && [regexp {^\s+(\S+)\s*$} $line -> pin]} {
            lappend unclocked $pin
        } else {
            set listing ""
            if {[string match "Warning: *" $line]} {
                lappend faults $line
            }
        }
    }
    if {[lsort $undelayed] ne $async} {
        lappend faults "inputs without an input delay: [lsort $undelayed], expected exactly: $async"
    }

    # Spare flops have their clock tied low until a fix connects them, so exactly their clock pins may be
    # unclocked; any other register must have a clock.
    set spare_clocks [lsearch -all -inline -regexp $unclocked {^spare_g[0-9]+_dffr?/CLK$}]
    set other_clocks [lsearch -all -inline -not -regexp $unclocked {^spare_g[0-9]+_dffr?/CLK$}]
    if {$other_clocks ne ""} {
        lappend faults "[llength $other_clocks] unclocked register pins: [lrange $other_clocks 0 4]"
    }
    if {$spare_clocks ne ""} {
        puts "constraints: [llength $spare_clocks] spare flop clock pins unclocked, tied low until used"
    }
    if {$faults ne ""} {
        error "constraints: [join $faults {; }]"
    }
}

# PLACEMENT
# Legal rows for every cell, and every macro inside the core, on the grid and clear of the others.
proc check_placed {} {
    check_placement
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set name [$inst getName]
        if {![$inst isPlaced]} {
            error "placement: macro $name is not placed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "placement: macro $name leaves the core"
        }
        if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
            error "placement: macro $name is off the manufacturing grid"
        }
        foreach other $macros {
            set them [$other getBBox]
            if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
                error "placement: macros $name and [$other getName] overlap"
            }
        }
        lappend macros $inst
    }
}

# SUPPLIES
# Every supply pin of every cell on the level's own supply nets, and each net a connected grid. A level with a
# switched domain also accepts that supply on the power pins of its blocks, and checks its grid.
proc check_supplies {} {
    set block [ord::get_db_block]
    set switched [expr {[info exists ::design_switched_power] ? $::design_switched_power : ""}]
    set open 0
    foreach inst [$block getInsts] {
        set is_block [[$inst getMaster] isBlock]
        foreach iterm [$inst getITerms] {
            set type [$iterm getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            set wanted [expr {$type eq "POWER" ? $::design_power : $::design_ground}]
            set name [expr {$net eq "NULL" ? "" : [$net getName]}]
            if {$name eq $wanted || ($is_block && $type eq "POWER" && $switched ne "" && $name eq $switched)} {
                continue
            }
            if {$is_block && $type eq "POWER" && $switched ne ""} {
                set wanted "$wanted or $switched"
            }
            if {$open < 10} {
                puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
            }
            incr open
        }
    }
    if {$open} {
        error "supply: $open supply pins are not connected"
    }
    set nets [list $::design_power $::design_ground]
    if {$switched ne ""} {
        lappend nets $switched
    }
    foreach net $nets {
        check_power_grid -net $net
    }
}
