# Bits of a bus in index order, found by query.
proc pins_bus {name} {
    set bits {}
    foreach port [get_ports -quiet $name\[*\]] {
        set full [get_full_name $port]
        if {[regexp {\[([0-9]+)\]$} $full -> index]} {
            lappend bits [list $index $full]
        }
    }
    if {$bits eq ""} {
        set port [get_ports -quiet $name]
        if {$port eq ""} {
            error "pins: no port $name"
        }
        return [list [get_full_name $port]]
    }
    lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }
}

# Pins spread evenly over a stretch of one die edge, in the order given, with the layers taken in turn.
# The stretch runs from north to south on the west and east edges and from west to east on the others.
proc pins_edge {edge layers names {from 0.0} {to 1.0} {length 0.4}} {
    set block [ord::get_db_block]
    set unit [expr {double([$block getDbUnitsPerMicron])}]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set count [llength $names]
    if {$edge in {west east}} {
        set low [expr {[$core yMin] / $unit}]
        set high [expr {[$core yMax] / $unit}]
    } else {
        set low [expr {[$core xMin] / $unit}]
        set high [expr {[$core xMax] / $unit}]
    }
    set start [expr {$low + $from * ($high - $low)}]
    set span [expr {($to - $from) * ($high - $low)}]
    set step [expr {$span / $count}]
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set width [[[ord::get_db_tech] findLayer $layer] getWidth]
        set width [expr {$width / $unit}]
        set along [expr {$start + ($index + 0.5) * $step}]
        switch $edge {
            west {
                set location [list [expr {[$die xMin] / $unit}] [expr {$start + $span - ($index + 0.5) * $step}]]
                set size [list $length $width]
            }
            east {
                set location [list [expr {[$die xMax] / $unit}] [expr {$start + $span - ($index + 0.5) * $step}]]
                set size [list $length $width]
            }
            north {
                set location [list $along [expr {[$die yMax] / $unit}]]
                set size [list $width $length]
            }
            south {
                set location [list $along [expr {[$die yMin] / $unit}]]
                set size [list $width $length]
            }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}
