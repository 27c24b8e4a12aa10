# SUPPLIES
# The top joins the tile's grid by these net names.
add_global_connection -net $design_power -pin_pattern {^VDD$} -power
add_global_connection -net $design_ground -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power $design_power -ground $design_ground

# GRID
# Rails on M1, doubled on M2 as in the kit's own grid; straps on M5 and M6. The M6 straps are made pins so that
# they reach the core's edges; their pin shapes are replaced below.
define_pdn_grid -name tile -voltage_domains Core -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# The pitch leaves the last 4.6 um of rails at the east edge without a strap, beside the output buffers and up to
# 10 um from the last landing of the top's straps, so one more pair stands 1.5 um inside the edge.
set core [[ord::get_db_block] getCoreArea]
set core_width [expr {[$core dx] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset [expr {$core_width - 1.5}] \
    -number_of_straps 1
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# Likewise the last 3.5 um of rows at the north edge, where the clock leaves stand beside the control pins, were
# fed only through the M5 straps from the last M6 pair. Both rails dropped most there in release 1.2 (VSS 0.380%,
# VDD_SW 0.312%, both at clock leaves in the top row), so one more M6 pair stands 1.5 um inside the north edge.
set core_height [expr {[$core dy] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset [expr {$core_height - 1.5}] \
    -number_of_straps 1
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

# SUPPLY PINS
# Only the landings of the top's M7 straps on the M6 stripes are pins, and the rest of each stripe stays special
# wire. Both levels' drop analyses then feed the tile where the top really does, and the M6 between two landings
# is counted here. With whole stripes as pins, the top drew each tile's current at the middle of every stripe.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set landing_half [expr {round($supply_landing_width * $dbu / 2)}]
foreach net_name [list $design_power $design_ground] first [list 0 0.5] {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set count 0
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M6"} {
                continue
            }
            for {set index 0} {1} {incr index} {
                set centre [expr {round(($supply_landing_offset + ($index + $first) * $supply_landing_pitch) * $dbu)}]
                if {$centre + $landing_half > [$wire xMax]} {
                    break
                }
                if {$centre - $landing_half < [$wire xMin]} {
                    continue
                }
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin [$wire getTechLayer] [expr {$centre - $landing_half}] [$wire yMin] \
                    [expr {$centre + $landing_half}] [$wire yMax]
                $bpin setPlacementStatus FIRM
                incr count
            }
        }
    }
    if {$count == 0} {
        error "pdn: no landing of the top's straps on a $net_name stripe"
    }
    puts "pdn: $net_name has $count pin shapes at the top's strap landings"
}
