# MESH
# M8 and M9 take the three supplies in turn, alike on both layers, at one centre every third of a pitch.
# VDD_AON is fed only at the four bumps of the centre row and carries the top's current up to 225 um to the die's
# ends, while VDD_SW and VSS alternate on every other bump. So VDD_AON gets the widest strap that the layers allow,
# 2.0 um, and the others 1.5 um, which keeps every pair of neighbours at least 1.0 um apart (1.028 um). With all
# three at 1.75 um the top's VDD_AON dropped 2.14% at full load and 113.4375 GBd, against its 2.0%.
set mesh_nets {VDD_SW VSS VDD_AON}
set mesh_widths {VDD_SW 1.5 VSS 1.5 VDD_AON 2.0}
set mesh_pitch [expr {50.0 / 6}]    ;# six repeats a bump pitch, so every pad sees the same pattern
set mesh_step [expr {$mesh_pitch / [llength $mesh_nets]}]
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
    set reach [expr {($::pad_width - [dict get $::mesh_widths $net]) / 2.0}]
    set points {}
    foreach line [mesh_lines $net $length] {
        if {abs($line - $x) > $reach} continue
        foreach along {-2 -1 0 1 2} {
            lappend points [list M9 [format %.3f $line] [format %.3f [expr {$y + $along * $::feed_spacing}]]]
        }
    }
    return $points
}
