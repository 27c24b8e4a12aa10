set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {units} { return [expr {$units / double($::dbu)}] }
proc units {microns} { return [expr {round($microns * $::dbu)}] }

# TILE SIZE
set tile_cell [[ord::get_db] findMaster $tile_master]
set tile_width [microns [$tile_cell getWidth]]
set tile_height [microns [$tile_cell getHeight]]
foreach library [[ord::get_db] getLibs] {
    if {[$library findSite $kit_site] ne "NULL"} {
        set site_width [microns [[$library findSite $kit_site] getWidth]]
        set row_height [microns [[$library findSite $kit_site] getHeight]]
    }
}
lassign $tile_halo halo_x halo_y

# DIE ON THE BUMP GRID
# Width and height are whole bump pitches, with an odd number of bump rows so that a centre row exists. The
# strips and channels count from the tile edges, beyond the halo that the rows keep.
set need_width [expr {$tile_width + 2 * ($strip_least + $halo_x + $core_margin)}]
if {$tile_height > $tile_slot_height} {
    error "floorplan: the tile is $tile_height um tall, more than its slot of $tile_slot_height um"
}
set need_height [expr {$tile_count * ($tile_slot_height + $channel_height) + $south_least + 2 * $core_margin}]
set bump_columns [expr {int(ceil($need_width / $bump_pitch))}]
set bump_rows [expr {int(ceil($need_height / $bump_pitch))}]
if {$bump_rows % 2 == 0} {
    incr bump_rows
}
set die_width [expr {$bump_columns * $bump_pitch}]
set die_height [expr {$bump_rows * $bump_pitch}]
set core_rows [expr {int(($die_height - 2 * $core_margin) / $row_height)}]
set core_sites [expr {int(($die_width - 2 * $core_margin) / $site_width)}]
set core_top [expr {$core_margin + $core_rows * $row_height}]
set core_right [expr {$core_margin + $core_sites * $site_width}]
initialize_floorplan -site $kit_site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin $core_right $core_top]
source $kit_tracks_script
puts "floorplan: die $die_width x $die_height um, $bump_columns x $bump_rows bumps, tile $tile_width x $tile_height um"

# TILE COLUMN
# Tiles stack north to south in index order, each below its own channel, all in R0 so that pins keep bit order.
# Each sits in the middle of a slot of release 1.3's tile height, so that the ports, held where they were then,
# stay level with their tiles' pins.
# A tile's pins lie on its own tracks, so each tile is put where those tracks fall on the top's: at a common
# multiple of the track pitches of its pin layers across their direction, and of the site width in x.
proc gcd {a b} { expr {$b == 0 ? $a : [gcd $b [expr {$a % $b}]]} }
proc lcm {a b} { expr {$a / [gcd $a $b] * $b} }
set step_x [units $site_width]
set step_y 1
foreach mterm [$tile_cell getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
            set layer [$shape getTechLayer]
            set grid [$block findTrackGrid $layer]
            if {[$layer getDirection] eq "HORIZONTAL"} {
                set step_y [lcm $step_y [lindex [$grid getGridPatternY 0] 2]]
            } else {
                set step_x [lcm $step_x [lindex [$grid getGridPatternX 0] 2]]
            }
        }
    }
}
set west_strip [expr {($core_right - $core_margin - $tile_width) / 2.0}]
set tile_x [microns [expr {[units [expr {$core_margin + $west_strip}]] / $step_x * $step_x}]]
set tiles {}
for {set index 0} {$index < $tile_count} {incr index} {
    set tile [$block findInst u_tile_$index]
    if {$tile eq "NULL" || [[$tile getMaster] getName] ne $tile_master} {
        error "floorplan: u_tile_$index is missing or not a $tile_master"
    }
    set tile_y [expr {$core_top - ($index + 1) * ($channel_height + $tile_slot_height) \
        + ($tile_slot_height - $tile_height) / 2.0}]
    $tile setOrient R0
    $tile setLocation [units $tile_x] [expr {[units $tile_y] / $step_y * $step_y}]
    $tile setPlacementStatus FIRM
    lappend tiles $tile
}
set south_top [microns [[[lindex $tiles end] getBBox] yMin]]
set east_strip_left [expr {$tile_x + $tile_width + $halo_x}]
set west_strip_right [expr {$tile_x - $halo_x}]
puts "floorplan: rows [format %.2f [expr {$west_strip_right - $core_margin}]] um wide in the west strip,\
    [format %.2f [expr {$core_right - $east_strip_left}]] um in the east strip, south strip [format %.2f [expr {$south_top - $core_margin}]] um"

# ROWS
# Rows stop short of the tiles, so the taps that follow find the row ends.
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# PINS
# Every port keeps the place that it had in release 1.3, so that the chip can take a new layout without moving a
# wire. There, each bit of eq_smp, eq_dec and fec_llr was placed level with the tile pin that it feeds or comes from,
# on the same layer and in bit order, clock, reset and sample valid at mid-height in the channel between the lanes,
# and the south ports by the pin placer. The tiles have since lost two rows, so their pins sit up to 4.3 um from
# those places, which the routes between take up.
set port_map flow/sdm_cluster/ports.tsv
set channel [open $port_map r]
set placed 0
foreach line [split [read $channel] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign [split $line \t] port layer x y width height
    if {[$block findBTerm $port] eq "NULL"} {
        error "floorplan: $port_map names $port, which the netlist lacks"
    }
    place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size [list $width $height] \
        -force_to_die_boundary
    incr placed
}
close $channel
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] eq "SIGNAL" && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "floorplan: [$bterm getName] has no place in $port_map"
    }
}
puts "floorplan: $placed ports at their places in $port_map"
