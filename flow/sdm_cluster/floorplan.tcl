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
set need_height [expr {$tile_count * ($tile_height + $channel_height) + $south_least + 2 * $core_margin}]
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
    set tile_y [expr {$core_top - ($index + 1) * $channel_height - ($index + 1) * $tile_height}]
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

# EDGE PINS
# Each bit of eq_smp, eq_dec and fec_llr is placed level with the tile pin that it feeds or comes from, on the
# same layer, and the remaining collisions are pushed to the next free track in bit order.
proc tile_pin_place {tile pin_name} {
    set iterm [$tile findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "floorplan: [$tile getName] has no pin $pin_name"
    }
    set box [$iterm getBBox]
    set layer M4
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
            set name [[$shape getTechLayer] getName]
            if {$name in $::edge_pin_layers} {
                set layer $name
            }
        }
    }
    list $layer [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set west_pins {}
set east_pins {}
for {set lane 0} {$lane < 2} {incr lane} {
    for {set symbol 0} {$symbol < 100} {incr symbol} {
        set tile [lindex $tiles [expr {4 * $lane + $symbol / 25}]]
        set own [expr {$symbol % 25}]
        set bit [expr {100 * $lane + $symbol}]
        for {set b 0} {$b < 7} {incr b} {
            lappend west_pins "eq_smp\[[expr {7 * $bit + $b}]\]" {*}[tile_pin_place $tile "smp\[[expr {7 * ($own + 1) + $b}]\]"]
        }
        for {set b 0} {$b < 2} {incr b} {
            lappend west_pins "eq_dec\[[expr {2 * $bit + $b}]\]" {*}[tile_pin_place $tile "dec\[[expr {2 * $own + $b}]\]"]
        }
        for {set b 0} {$b < 8} {incr b} {
            lappend east_pins "fec_llr\[[expr {8 * $bit + $b}]\]" {*}[tile_pin_place $tile "llr\[[expr {8 * $own + $b}]\]"]
        }
    }
}

# Clock, reset and sample valid enter at mid-height, in the channel between the two lanes.
set middle_tile [lindex $tiles [expr {$tile_count / 2}]]
set middle_y [expr {[microns [[$middle_tile getBBox] yMax]] + $channel_height / 2.0}]
set offset -1.0
foreach port $middle_pins {
    lappend west_pins $port M4 [expr {$middle_y + $offset}]
    set offset [expr {$offset + 1.0}]
}
lappend east_pins fec_llr_valid M4 $middle_y

proc place_edge_pins {pins x} {
    set tech [[ord::get_db] getTech]
    set last {}
    foreach {port layer y} [lsort -stride 3 -index 2 -real $pins] {
        set grid [$::block findTrackGrid [$tech findLayer $layer]]
        set pitch [microns [lindex [$grid getGridPatternY 0] 2]]
        set origin [microns [lindex [$grid getGridPatternY 0] 0]]
        set track [expr {round(($y - $origin) / $pitch)}]
        if {[dict exists $last $layer] && $track < [dict get $last $layer] + 2} {
            set track [expr {[dict get $last $layer] + 2}]
        }
        dict set last $layer $track
        place_pin -pin_name $port -layer $layer -location [list $x [expr {$origin + $track * $pitch}]] -force_to_die_boundary
    }
}
place_edge_pins $west_pins 0
place_edge_pins $east_pins $die_width

# SOUTH PINS
set south_ports {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match apb_* $name] || [string match pm_* $name] || [string match scan_* $name]} {
        lappend south_ports $name
    }
}
set_io_pin_constraint -pin_names $south_ports -region bottom:*
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
