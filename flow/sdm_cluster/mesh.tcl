# MESH
# M8 and M9 take the three supplies in turn, alike on both layers.
set mesh_nets {VDD_SW VSS VDD_AON}
set mesh_width 1.75                 ;# M8 and M9 straps from 1.0 um wide keep 1.0 um apart, here 1.028 um
set mesh_pitch [expr {50.0 / 6}]    ;# six repeats a bump pitch, so every pad sees the same pattern
set mesh_step [expr {$mesh_pitch / [llength $mesh_nets]}]
set mesh_spacing [expr {floor(($mesh_step - $mesh_width) * 1000) / 1000}]   ;# on the grid, so that three fit a pitch
set mesh_first [expr {$mesh_pitch / 2}]   ;# first VDD_SW centre; puts two straps of each supply under every pad
set pad_width 16.0
set feed_spacing 3.0                ;# between feed points along a strap under a pad

# BUMPS
# Reads the bump map: a list of {site x y net}, positions in um.
proc read_bumps {path} {
    set channel [open $path]
    gets $channel
    set bumps {}
    while {[gets $channel line] >= 0} {
        if {[string trim $line] ne ""} {
            lappend bumps [split $line ,]
        }
    }
    close $channel
    return $bumps
}

# Centre lines of one net's straps, from the die edge up to the given length.
proc mesh_lines {net length} {
    set index [lsearch -exact $::mesh_nets $net]
    set lines {}
    for {set centre [expr {$::mesh_first + $index * $::mesh_step}]} {$centre < $length} {set centre [expr {$centre + $::mesh_pitch}]} {
        lappend lines $centre
    }
    return $lines
}

# Feed points on the M9 straps of the bump's net that lie wholly under its pad, five along each.
proc feed_points {bump length} {
    lassign $bump site x y net
    set reach [expr {($::pad_width - $::mesh_width) / 2.0}]
    set points {}
    foreach line [mesh_lines $net $length] {
        if {abs($line - $x) > $reach} continue
        foreach along {-2 -1 0 1 2} {
            lappend points [list M9 [format %.3f $line] [format %.3f [expr {$y + $along * $::feed_spacing}]]]
        }
    }
    return $points
}
