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

proc sample_ports {} {
    lmap port [get_ports {eq_smp_valid eq_smp[*]}] { get_full_name $port }
}

proc is_buffer {master} {
    if {![info exists ::buffer_masters($master)]} {
        set ::buffer_masters($master) [get_property [lindex [get_lib_cells */$master] 0] is_buffer]
    }
    return $::buffer_masters($master)
}

# SAMPLE PATHS
# Each sample port is followed through combinational cells to the registers that it reaches first, stopping at the
# tiles. Returns one entry a register pin: the port, the pin, the hold cells on the way and the other buffers.
# Hold cells are known by the names that the hold repair gives them (holdN after the tree and the global route,
# hold_END in the final ECO). The port's own buffer (inputN, from buffer_ports) must stay, since sign-off asks for
# one at every port that switches, and the repair sometimes puts a hold cell ahead of it.
proc sample_paths {ports} {
    set block [ord::get_db_block]
    set paths {}
    foreach port $ports {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "sample paths: no connected port $port"
        }
        set front [list [list [$bterm getNet] {}]]
        set found 0
        for {set depth 0} {$depth < 16 && [llength $front]} {incr depth} {
            set next {}
            foreach item $front {
                lassign $item net cells
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    set master [$inst getMaster]
                    if {![$iterm isInputSignal] || [$master isBlock]} continue
                    if {[$master isSequential]} {
                        set removable {}
                        set kept {}
                        foreach name $cells {
                            if {![is_buffer [[[$block findInst $name] getMaster] getName]]} continue
                            if {[string match hold* $name] || [regexp {^pad[0-9]+_} $name]} {
                                lappend removable $name
                            } else {
                                lappend kept $name
                            }
                        }
                        lappend paths [list $port [$inst getName]/[[$iterm getMTerm] getName] $removable $kept]
                        incr found
                        continue
                    }
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [list [$output getNet] [concat $cells [list [$inst getName]]]]
                        }
                    }
                }
            }
            set front $next
        }
        if {!$found} {
            error "sample paths: $port reaches no register"
        }
    }
    return $paths
}

# Every removable cell once, in the order found.
proc sample_cells {paths} {
    set cells [dict create]
    foreach path $paths {
        foreach name [lindex $path 2] {
            dict set cells $name 1
        }
    }
    dict keys $cells
}

proc master_of {name} {
    [[ord::get_db_block] findInst $name] getMaster
}

proc cells_area {names} {
    set unit [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set area 0.0
    foreach name $names {
        set master [master_of $name]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / $unit / $unit}]
    }
    return $area
}

# Count of cells by their kit cell, as "HB3xp67_ASAP7_75t_R 2800 ...", largest first.
proc cells_by_master {names} {
    set counts [dict create]
    foreach name $names {
        dict incr counts [[master_of $name] getName]
    }
    join [lsort -stride 2 -index 1 -integer -decreasing $counts] " "
}
