# DENSITY
# Most of the top's cells are fixed at the edges below, so the rest is spread no wider than it has to be.
set place_density 0.60

# PORT BUFFERS
# Every switching port gets its own buffer, which the edge registers below are traced through.
buffer_ports -buffer_cell [kit_cell BUFx2 [lindex $design_vts 0]]

# SAMPLE PORT BUFFERS
# A sample bit has 241.5 ps from its pin to its first register at 113.4375 GBd, so its port buffer is a BUFx2 LVT
# (about 22 ps at SS) and is held through the flow, with the nets on both sides. Left free, the placement repair made
# every one the hold cell HB1xp67 (33 ps) and the hold repair put some of its cells ahead of it. The hold stage
# between buffer and register is designed after the tree.
set sample_buffer [[ord::get_db] findMaster [kit_cell BUFx2 LVT]]
set sample_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match {eq_smp*} [$bterm getName]]} continue
    foreach iterm [[$bterm getNet] getITerms] {
        set buffer [$iterm getInst]
        $buffer swapMaster $sample_buffer
        $buffer setDoNotTouch 1
        [$bterm getNet] setDoNotTouch 1
        [[$buffer findITerm Y] getNet] setDoNotTouch 1
        incr sample_buffers
    }
}
puts "place: $sample_buffers sample port buffers held as [$sample_buffer getName]"

# ISOLATION NETS
# A buffer between a tile output and its clamp would sit on VDD_AON with a floating input while the tile is off, so
# the nets from the tiles' outputs to the clamps are never buffered or resized.
set isolated_nets 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "sdm_tile"} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
            $net setDoNotTouch 1
            incr isolated_nets
        }
    }
}
puts "place: $isolated_nets tile output nets held unbuffered"

# EDGE CELLS
# The first register of every sample bit, the output registers, the clamps and the tile clock gates are placed
# by connectivity and held there before global placement: the west edge leaves 301 ps from pin to register, and
# a clamp belongs beside the tile pin that it isolates. This runs here, not in the floorplan, because the scan
# swap rebuilds every flop and the taps must be in place first.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
lassign $tile_halo halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]
set tiles {}
for {set index 0} {$index < $tile_count} {incr index} {
    lappend tiles [$block findInst u_tile_$index]
}
set tile_left [tcl::mathfunc::min {*}[lmap tile $tiles { [$tile getBBox] xMin }]]
set tile_right [tcl::mathfunc::max {*}[lmap tile $tiles { [$tile getBBox] xMax }]]
set west_span [list [$core xMin] [expr {$tile_left - $halo_x}]]
set east_span [list [expr {$tile_right + $halo_x}] [$core xMax]]
set full_span [list [$core xMin] [$core xMax]]

set rows_at {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax]]
    set row_height [$box dy]
    set site_width [[$row getSite] getWidth]
}
set taken {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

# Puts the cell in the free sites nearest to x in the row nearest to y, going away from the pin (direction +1
# east, -1 west) within span, and tries the rows above and below in turn when one is full.
proc claim_place {inst x y direction span} {
    lassign $span low high
    set width [[$inst getMaster] getWidth]
    set bottom [[[ord::get_db_block] getCoreArea] yMin]
    set first [expr {$bottom + round(double($y - $bottom) / $::row_height - 0.5) * $::row_height}]
    for {set tries 0} {$tries < 400} {incr tries} {
        set row_y [expr {$first + (($tries + 1) / 2) * $::row_height * ($tries % 2 ? 1 : -1)}]
        if {![dict exists $::rows_at $row_y]} continue
        set used [expr {[dict exists $::taken $row_y] ? [dict get $::taken $row_y] : {}}]
        set origin [[[ord::get_db_block] getCoreArea] xMin]
        set left [expr {$direction > 0 ? $x : $x - $width}]
        set left [expr {$origin + (($left - $origin) / $::site_width) * $::site_width}]
        if {$left < $low} {
            incr left $::site_width
        }
        for {} {$left >= $low && $left + $width <= $high} {incr left [expr {$direction * $::site_width}]} {
            set inside 0
            foreach row [dict get $::rows_at $row_y] {
                if {$left >= [lindex $row 0] && $left + $width <= [lindex $row 1]} {
                    set inside 1
                }
            }
            set clash 0
            foreach cell $used {
                if {$left < [lindex $cell 1] && $left + $width > [lindex $cell 0]} {
                    set clash 1
                    break
                }
            }
            if {!$inside || $clash} continue
            dict lappend ::taken $row_y [list $left [expr {$left + $width}]]
            set row_index [expr {($row_y - $bottom) / $::row_height}]
            $inst setOrient [expr {$row_index % 2 ? "MX" : "R0"}]
            $inst setLocation $left $row_y
            $inst setPlacementStatus FIRM
            return
        }
    }
    error "place: no room for [$inst getName] near [expr {$x / $::dbu}] [expr {$y / $::dbu}]"
}

# Follows a net through buffers and inverters to the register at its other end (towards load or driver).
proc edge_register {net towards} {
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        set next ""
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] || [$iterm getSigType] in {CLOCK POWER GROUND}} continue
            if {$towards eq "load" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
            if {[[$inst getMaster] isSequential]} {
                return $inst
            }
            set next $inst
        }
        if {$next eq ""} break
        set inputs [lmap iterm [$next getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        set outputs [lmap iterm [$next getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
        if {[llength $inputs] != 1 || [llength $outputs] != 1} break
        set net [[lindex [expr {$towards eq "load" ? $outputs : $inputs}] 0] getNet]
    }
    return ""
}

proc middle_y {box} {
    expr {([$box yMin] + [$box yMax]) / 2}
}

set edge_registers 0
foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    if {[$box xMin] == [[$block getDieArea] xMin]} {
        set side $west_span
        set x [$core xMin]
        set direction 1
    } elseif {[$box xMax] == [[$block getDieArea] xMax]} {
        set side $east_span
        set x [$core xMax]
        set direction -1
    } else {
        continue
    }
    if {[[$bterm getNet] getSigType] in {CLOCK RESET}} continue
    set register [edge_register [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT" ? "load" : "driver"}]]
    if {$register ne "" && ![$register isFixed]} {
        claim_place $register $x [middle_y $box] $direction $side
        incr edge_registers
    }
}

set clamps 0
foreach tile $tiles {
    set box [$tile getBBox]
    foreach iterm [$tile getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [$iterm getBBox]
        foreach load [[$iterm getNet] getITerms] {
            set clamp [$load getInst]
            if {$clamp eq $tile || ![$load isInputSignal] || [$clamp isFixed]} continue
            if {[$pin xMax] <= [$box xMin] + $dbu} {
                claim_place $clamp [lindex $west_span 1] [middle_y $pin] -1 $west_span
            } elseif {[$pin xMin] >= [$box xMax] - $dbu} {
                claim_place $clamp [lindex $east_span 0] [middle_y $pin] 1 $east_span
            } else {
                claim_place $clamp [$pin xMin] [expr {[$box yMax] + $halo_y + $row_height}] 1 $full_span
            }
            incr clamps
        }
    }
}

# Each tile's clock gate sits in its channel, over the tile's clock pin.
set clock_gates 0
foreach tile $tiles {
    set clock [$tile findITerm clk]
    foreach iterm [[$clock getNet] getITerms] {
        set gate [$iterm getInst]
        if {[$iterm isOutputSignal] && ![$gate isFixed]} {
            claim_place $gate [[$clock getBBox] xMin] [expr {[[$tile getBBox] yMax] + $halo_y + 2 * $row_height}] -1 $full_span
            incr clock_gates
        }
    }
}
puts "place: $edge_registers edge registers, $clamps clamps and $clock_gates clock gates held at their pins"

# SCAN ENABLE TREE
# scan_en reaches about 3,800 scan flops, the tile clock gates and the eight tiles. A leaf takes up to 48 of them
# within 40 um, which keeps its BUFx4 well inside the slew limit.
set scan_enable_leaf_loads 48
set scan_enable_leaf_span 40.0

# SPARE CELLS
# The top's rows form two strips the height of the core beside the tile column, and bands the width of the core
# in each channel and in the south strip. Each gets its own grid of groups, so here the reach sets the count, not
# the share of cells.
set spare_reach 20.0                ;# farthest a logic cell may lie from the centre of a group
set spare_groups_least 19           ;# about 1% of the 24,409 own placed cells, at 13 cells a group
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {$value / double($dbu)} }]
lassign $core_box core_x0 core_y0 core_x1 core_y1
set spare_regions [list \
    [list $core_x0 $core_y0 [expr {($tile_left - $halo_x) / double($dbu)}] $core_y1] \
    [list [expr {($tile_right + $halo_x) / double($dbu)}] $core_y0 $core_x1 $core_y1]]
set band_bottom $core_y0
foreach tile [lreverse $tiles] {
    set box [$tile getBBox]
    lappend spare_regions [list $core_x0 $band_bottom $core_x1 [expr {([$box yMin] - $halo_y) / double($dbu)}]]
    set band_bottom [expr {([$box yMax] + $halo_y) / double($dbu)}]
}
lappend spare_regions [list $core_x0 $band_bottom $core_x1 $core_y1]
