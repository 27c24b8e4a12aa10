# SCAN SWAP
# Every DFFHQN becomes the muxed scan flop of the same Vt. The kit's scan flop has no pin set of its own
# that matches the plain flop, so each flop is rebuilt with its name and connections.
proc scan_port_net {block name} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

proc scan_swap {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [scan_port_net $block $::design_scan_enable]
    set exclude [expr {[info exists ::design_scan_exclude] ? $::design_scan_exclude : {}}]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp {^DFFHQNx[0-9]+_ASAP7_75t_(\w+)$} [$master getName] -> vt]} {
            continue
        }
        set name [$inst getName]
        set skip 0
        foreach pattern $exclude {
            if {[string match $pattern $name]} {
                set skip 1
            }
        }
        if {$skip} {
            continue
        }
        set scan_master [$db findMaster ${::design_scan_cell}_ASAP7_75t_$vt]
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                dict set pins [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $pins {
            [$flop findITerm $pin] connect $net
        }
        [$flop findITerm SE] connect $enable
        incr swapped
    }
    puts "scan: $swapped flops swapped to $::design_scan_cell"
    return $swapped
}

# SCAN STITCH
# Chains stay on one clock each. The flops of a clock are cut by x into equal counts, and each part runs as a
# snake of columns. SDFHx1 gives only QN, so every stage inverts the shifted bit.
proc scan_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_output_net {block inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$inst getName]_scan]
        $iterm connect $net
    }
    return $net
}

# The port that clocks a flop, found back through buffers, inverters and clock gates.
proc scan_clock_port {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach port [$net getBTerms] {
            return [$port getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$driver findITerm CLK]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set iterm [$driver findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

proc scan_stitch {{column_um 5.0}} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set groups [expr {[info exists ::design_scan_groups] ? $::design_scan_groups
                      : [list $::design_scan_clock $::design_scan_chains]}]
    set chain [expr {[info exists ::design_scan_first_chain] ? $::design_scan_first_chain : 0}]
    set column [expr {int($column_um * $unit)}]
    set buffer [kit_cell BUFx2 [lindex $::design_vts 0]]

    set flops [dict create]
    foreach inst [$block getInsts] {
        if {[string match ${::design_scan_cell}_* [[$inst getMaster] getName]]} {
            lassign [scan_center $inst] x y
            dict lappend flops [scan_clock_port $inst] [list $x $y $inst]
        }
    }
    foreach clock [dict keys $flops] {
        if {![dict exists $groups $clock]} {
            error "scan: [llength [dict get $flops $clock]] scan flops on clock '$clock', which has no chains"
        }
    }

    set lengths {}
    foreach {clock chains} $groups {
        set members [lsort -integer -index 0 [dict get $flops $clock]]
        set total [llength $members]
        for {set part 0} {$part < $chains} {incr part} {
            set first [expr {$part * $total / $chains}]
            set last [expr {($part + 1) * $total / $chains - 1}]
            set ordered [scan_snake [lrange $members $first $last] $column]
            if {$ordered eq ""} {
                error "scan: chain $chain on $clock would be empty"
            }
            set previous [scan_port_net $block $::design_scan_in\[$chain\]]
            foreach inst $ordered {
                [$inst findITerm SI] connect $previous
                set previous [scan_output_net $block $inst]
            }
            scan_drive_output $block $chain $previous $buffer
            lappend lengths "$chain ($clock) [llength $ordered]"
            incr chain
        }
    }
    puts "scan: chains [join $lengths {, }]"
    return $lengths
}

# Columns from left to right, down in even columns and up in odd ones.
proc scan_snake {part column} {
    if {$part eq ""} {
        return {}
    }
    set left [lindex $part 0 0]
    set keyed {}
    foreach item $part {
        lassign $item x y inst
        set index [expr {($x - $left) / $column}]
        set key [expr {$index % 2 ? $y : -$y}]
        lappend keyed [list $index $key $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# The RTL ties a scan output low behind a port buffer; that buffer now takes the last flop.
proc scan_drive_output {block chain last buffer} {
    set out [scan_port_net $block $::design_scan_out\[$chain\]]
    set driver ""
    foreach iterm [$out getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
        set input [$driver findITerm A]
        set tie [$input getNet]
        $input disconnect
        $input connect $last
        scan_drop_dead $block $tie
        return
    }
    if {$driver ne ""} {
        odb::dbInst_destroy $driver
    }
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] scan_out_buffer_$chain]
    [$cell findITerm A] connect $last
    [$cell findITerm Y] connect $out
}

# A tie cell whose net has no reader left goes with it.
proc scan_drop_dead {block net} {
    if {$net eq "NULL" || $net eq ""} {
        return
    }
    set readers 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr readers
        } else {
            lappend drivers [$iterm getInst]
        }
    }
    if {$readers || [llength [$net getBTerms]]} {
        return
    }
    foreach inst $drivers {
        if {[string match TIE* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    odb::dbNet_destroy $net
}

# SCAN ENABLE TREE
# The scan enable reaches every scan flop, the clock gates and the blocks' own enables. Left to the repair it became
# chains of up to 45 buffers. Here its loads are split four ways, twice across the longer side, until a group has at
# most leaf_loads of them within leaf_span um (width and height added), and each group gets a buffer at the load
# nearest its centre, so that the net becomes a tree of fanout four with one level per split. It is built after the first placement, which gives the loads their places.
# Leaves are BUFx4 and the inner nodes, whose wires cross the die, BUFx12.
proc scan_enable_tree {leaf_loads leaf_span} {
    set block [ord::get_db_block]
    set port_net [scan_port_net $block $::design_scan_enable]
    set buffers [lmap iterm [$port_net getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]
    if {[llength $buffers] != 1} {
        error "scan: $::design_scan_enable drives [llength $buffers] cells, not its port buffer alone"
    }
    set trunk [[[lindex $buffers 0] findITerm Y] getNet]
    set loads {}
    foreach iterm [$trunk getITerms] {
        if {![$iterm isInputSignal]} continue
        set box [$iterm getBBox]
        lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
    set ::scan_tree_count 0
    set ::scan_tree_leaf [[ord::get_db] findMaster [kit_cell BUFx4 [lindex $::design_vts 0]]]
    set ::scan_tree_inner [[ord::get_db] findMaster [kit_cell BUFx12 [lindex $::design_vts 0]]]
    foreach load $loads {
        [lindex $load 2] disconnect
    }
    set root [scan_tree_node $loads $leaf_loads [expr {round($leaf_span * [$block getDbUnitsPerMicron])}]]
    [$root findITerm A] connect $trunk
    global_connect
    puts "scan: $::design_scan_enable reaches [llength $loads] loads through a tree of $::scan_tree_count buffers"

    # The tree's nets are held for the rest of the flow. Left free, the repairs cut every long branch into a chain of
    # buffers again (26 deep), although the tree's own buffers keep its slews within the limits.
    $trunk setDoNotTouch 1
    for {set index 1} {$index <= $::scan_tree_count} {incr index} {
        [$block findNet scan_enable_tree_${index}_net] setDoNotTouch 1
        [$block findInst scan_enable_tree_$index] setDoNotTouch 1
    }
}

# Halves a group at the median of its longer side.
proc scan_tree_halves {loads} {
    set xs [lmap load $loads { lindex $load 0 }]
    set ys [lmap load $loads { lindex $load 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $loads]
    set half [expr {[llength $sorted] / 2}]
    list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
}

proc scan_tree_span {loads} {
    set xs [lmap load $loads { lindex $load 0 }]
    set ys [lmap load $loads { lindex $load 1 }]
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

proc scan_tree_node {loads leaf_loads leaf_span} {
    set block [ord::get_db_block]
    set name scan_enable_tree_[incr ::scan_tree_count]
    set net [odb::dbNet_create $block ${name}_net]
    if {[llength $loads] <= $leaf_loads && ([llength $loads] == 1 || [scan_tree_span $loads] <= $leaf_span)} {
        set inst [odb::dbInst_create $block $::scan_tree_leaf $name]
        foreach load $loads {
            [lindex $load 2] connect $net
        }
        set places $loads
    } else {
        set inst [odb::dbInst_create $block $::scan_tree_inner $name]
        set places {}
        foreach side [scan_tree_halves $loads] {
            foreach group [expr {[llength $side] > 1 ? [scan_tree_halves $side] : [list $side]}] {
                if {![llength $group]} continue
                set child [scan_tree_node $group $leaf_loads $leaf_span]
                [$child findITerm A] connect $net
                lappend places {*}$group
            }
        }
    }
    [$inst findITerm Y] connect $net

    # At the cell load nearest the group's centre, a place in a row
    set x [expr {[tcl::mathop::+ {*}[lmap load $places { lindex $load 0 }]] / [llength $places]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $places { lindex $load 1 }]] / [llength $places]}]
    set nearest ""
    foreach load $places {
        if {[[[[lindex $load 2] getInst] getMaster] isBlock]} continue
        set distance [expr {abs([lindex $load 0] - $x) + abs([lindex $load 1] - $y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
            set nearest [list $distance [lindex $load 0] [lindex $load 1]]
        }
    }
    if {$nearest eq ""} {
        set nearest [list 0 $x $y]
    }
    $inst setLocation [lindex $nearest 1] [lindex $nearest 2]
    $inst setPlacementStatus PLACED
    return $inst
}
