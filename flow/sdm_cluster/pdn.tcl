source $level_dir/mesh.tcl
set bumps [read_bumps $level_dir/bumps.csv]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]

# SUPPLIES
# Standard cells are always-on; the tiles' own supply pin joins the switched net.
set tile_names [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq $tile_master ? [$inst getName] : [continue]}
}]
add_global_connection -net $design_power -pin_pattern {^VDD$} -power
add_global_connection -net $design_ground -pin_pattern {^VSS$} -ground
add_global_connection -net $design_switched_power -inst_pattern "^([join $tile_names |])\$" \
    -pin_pattern "^$design_switched_power\$" -power
global_connect
set_voltage_domain -name CORE -power $design_power -ground $design_ground -secondary_power $design_switched_power
set always_on [list $design_power $design_ground]

# ALWAYS-ON GRID
# Rails and straps up to M7 stand beside the tiles only, in the strips and channels, since the grid stops at the
# tile outlines.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets $always_on
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets $always_on
# The tile's supply pins are the landings of the switched supply's and ground's M7 straps, which alternate every
# half pitch, and the always-on straps go a quarter pitch beside them, so that no two nets meet end to end at a
# tile edge.
set m7_pitch 10.8
set tile_inst [$block findInst [lindex $tile_names 0]]
set tile_x [expr {[[$tile_inst getBBox] xMin] / double($dbu)}]
set landing {}
foreach mpin [[[$tile_inst getMaster] findMTerm $design_switched_power] getMPins] {
    foreach box [$mpin getGeometry] {
        lappend landing [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
}
set landing [lindex [lsort -real $landing] 0]
set core_x [expr {[$core xMin] / double($dbu)}]
set m7_offset [expr {fmod($tile_x + $landing - $m7_pitch / 4 - $core_x + 2 * $m7_pitch, $m7_pitch)}]
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing [expr {$m7_pitch / 2 - 0.544}] -pitch $m7_pitch \
    -offset $m7_offset -nets $always_on

# MESH
# Offsets count from the core edge, the mesh geometry from the die edge. The straps are laid at the narrowest
# width of the three nets and widened below, since pdngen keeps one stripe pattern a layer.
set narrowest [tcl::mathfunc::min {*}[dict values $mesh_widths]]
set mesh_spacing [expr {floor(($mesh_step - $narrowest) * 1000) / 1000}]   ;# on the grid, so that three fit a pitch
foreach {layer origin} [list M8 [$core yMin] M9 [$core xMin]] {
    add_pdn_stripe -grid top -layer $layer -width $narrowest -spacing $mesh_spacing \
        -pitch $mesh_pitch -offset [expr {$mesh_first - $origin / double($dbu)}] -nets $mesh_nets -extend_to_boundary
}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Default via arrays above M6 break the cut spacing of V6 and V8, so the cuts get an explicit pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# TILE GRID
# M7 straps of the switched supply and ground cross every tile over its pins. Their offset counts from the
# tile's edge to the first strap's centre.
set tile_offset $landing
define_pdn_grid -name tile -macro -cells $tile_master -voltage_domains CORE -halo {0.0 0.0}
add_pdn_stripe -grid tile -layer M7 -width 0.544 -spacing [expr {$m7_pitch / 2 - 0.544}] -pitch $m7_pitch \
    -offset $tile_offset -nets [list $design_switched_power $design_ground]
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tile -layers {M7 M8}

pdngen

# WIDER MESH STRAPS
# Each net's M8 and M9 straps take their own width about the same centre line.
set widened 0
foreach net $mesh_nets {
    set half [expr {round([dict get $mesh_widths $net] * $dbu / 2)}]
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            set layer [[$wire getTechLayer] getName]
            if {$layer ni {M8 M9}} continue
            set narrow [expr {$layer eq "M8" ? [$wire dy] : [$wire dx]}]
            if {$narrow != round($narrowest * $dbu)} continue
            if {$layer eq "M8"} {
                set centre [expr {([$wire yMin] + [$wire yMax]) / 2}]
                set box [list [$wire xMin] [expr {$centre - $half}] [$wire xMax] [expr {$centre + $half}]]
            } else {
                set centre [expr {([$wire xMin] + [$wire xMax]) / 2}]
                set box [list [expr {$centre - $half}] [$wire yMin] [expr {$centre + $half}] [$wire yMax]]
            }
            if {$half * 2 == $narrow} continue
            odb::dbSBox_create $swire [$wire getTechLayer] {*}$box STRIPE
            odb::dbSBox_destroy $wire
            incr widened
        }
    }
}
puts "pdn: $widened mesh straps widened"

# TILE PINS UNDER THE STRAPS
# Every pin shape of every tile must have an M7 strap of its net over it, or that landing carries no current.
set straps {}
foreach net_name [list $design_switched_power $design_ground] {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M7"} {
                dict lappend straps $net_name [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            }
        }
    }
}
set uncovered 0
set covered 0
foreach name $tile_names {
    set inst [$block findInst $name]
    if {[$inst getOrient] ne "R0"} {
        error "pdn: $name is not in R0"
    }
    lassign [$inst getLocation] origin_x origin_y
    foreach pin_name [list $design_switched_power $design_ground] {
        foreach mpin [[[$inst getMaster] findMTerm $pin_name] getMPins] {
            foreach box [$mpin getGeometry] {
                set pin_x0 [expr {$origin_x + [$box xMin]}]
                set pin_x1 [expr {$origin_x + [$box xMax]}]
                set pin_y0 [expr {$origin_y + [$box yMin]}]
                set pin_y1 [expr {$origin_y + [$box yMax]}]
                set found 0
                foreach strap [dict get $straps $pin_name] {
                    lassign $strap x0 y0 x1 y1
                    if {$x0 <= $pin_x0 && $x1 >= $pin_x1 && $y0 <= $pin_y0 && $y1 >= $pin_y1} {
                        set found 1
                        break
                    }
                }
                if {$found} {
                    incr covered
                } else {
                    incr uncovered
                }
            }
        }
    }
}
if {$uncovered} {
    error "pdn: $uncovered tile pin shapes have no M7 strap of their net over them"
}
puts "pdn: $covered tile pin shapes, each under an M7 strap of its net"

# FEED POINTS
# Every sign-off feed point must lie on the centre line of an M9 strap of its net, as the mesh file assumes.
set straps {}
foreach net $mesh_nets {
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
                dict lappend straps $net [list [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}] \
                    [expr {[$wire yMin] / double($dbu)}] [expr {[$wire yMax] / double($dbu)}]]
            }
        }
    }
}
set missing 0
foreach bump $bumps {
    lassign $bump site x y net
    if {$x <= 0 || $x >= $die_width || $y <= 0 || $y >= $die_height} {
        error "pdn: bump $site lies outside the die"
    }
    set points [feed_points $bump $die_width]
    if {[llength $points] < 10} {
        error "pdn: bump $site has only [llength $points] feed points"
    }
    foreach point $points {
        lassign $point layer px py
        set found 0
        foreach strap [dict get $straps $net] {
            lassign $strap centre low high
            if {abs($centre - $px) < 0.02 && $py >= $low && $py <= $high} {
                set found 1
                break
            }
        }
        if {!$found} {
            puts "pdn: feed point $px $py of $site is on no $net strap"
            incr missing
        }
    }
}
if {$missing} {
    error "pdn: $missing feed points miss their straps"
}
puts "pdn: [llength $bumps] bumps, every feed point on a strap of its net"
