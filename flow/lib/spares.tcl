# SPARE GROUP
# What a control-logic fix needs, in the first Vt. The kit has no two-input mux: the AO22 serves as one, with the
# group's second inverter on its select. Inputs go to the group's own low tie, bar the set of the reset flop,
# which is held inactive so that the flop stays cleared.
set spare_kinds {
    dffr  DFFASRHQNx1
    dff   DFFHQNx1
    xor2  XOR2x1
    mux   AO22x1
    oa21  OA21x2
    ao21  AO21x1
    nand2 NAND2x1
    nor2  NOR2x1
    buf   BUFx2
    inv0  INVx1
    inv1  INVx1
}
set spare_ties {tielo {TIELOx1 L lo} tiehi {TIEHIx1 H hi}}
set spare_high_pins {SETN}

proc spare_name {group kind} {
    format "spare_g%02d_%s" $group $kind
}

proc spare_master {cell} {
    set master [[ord::get_db] findMaster [kit_cell $cell [lindex $::design_vts 0]]]
    if {$master eq "NULL"} {
        error "spares: no cell $cell in [lindex $::design_vts 0]"
    }
    return $master
}

# GRID OF A REGION
# The fewest columns and rows whose cells reach no farther than reach from their centre, and at least least of
# them, the squarest of equal counts.
proc spare_grid {width height reach least} {
    set best {}
    for {set rows 1} {$rows <= 64} {incr rows} {
        set half_height [expr {$height / 2.0 / $rows}]
        if {$half_height >= $reach} continue
        set columns [expr {int(ceil($width / 2.0 / sqrt($reach ** 2 - $half_height ** 2) - 1e-9))}]
        set columns [expr {max($columns, 1, int(ceil(double($least) / $rows)))}]
        set shape [expr {abs($width / $columns - $height / $rows)}]
        set key [list [expr {$columns * $rows}] $shape]
        if {$best eq "" || [lindex $key 0] < [lindex $best 0]
                || ([lindex $key 0] == [lindex $best 0] && $shape < [lindex $best 1])} {
            set best [list {*}$key $columns $rows]
        }
    }
    lrange $best 2 3
}

# FREE SITES
# Rows by their y with span and orientation, and the spans that placed fixed cells already take.
proc spare_rows_read {} {
    set block [ord::get_db_block]
    set ::spare_rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend ::spare_rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
        set ::spare_row_height [$box dy]
    }
    set ::spare_taken {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isFixed]} continue
        set box [$inst getBBox]
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y $::spare_row_height} {
            dict lappend ::spare_taken $y [list [$box xMin] [$box xMax]]
        }
    }
}

# The free spot in the rows nearest to x y for a cell of the given width, as {distance x y orient}.
proc spare_spot {x y width} {
    set best {}
    set nearest [lmap row_y [dict keys $::spare_rows] { list [expr {abs($row_y + $::spare_row_height / 2 - $y)}] $row_y }]
    foreach pair [lsort -integer -index 0 $nearest] {
        lassign $pair dy row_y
        if {$best ne "" && $dy >= [lindex $best 0]} break
        set used [lsort -integer -index 0 [expr {[dict exists $::spare_taken $row_y] ? [dict get $::spare_taken $row_y] : {}}]]
        foreach row [dict get $::spare_rows $row_y] {
            lassign $row row_left row_right orient site
            set left $row_left
            foreach gap [concat $used [list [list $row_right $row_right]]] {
                set right [expr {min([lindex $gap 0], $row_right)}]
                set low [expr {$row_left + int(ceil(double($left - $row_left) / $site)) * $site}]
                set high [expr {$row_left + (($right - $width - $row_left) / $site) * $site}]
                if {$low <= $high} {
                    set want [expr {$x - $width / 2}]
                    set at [expr {$row_left + round(double($want - $row_left) / $site) * $site}]
                    set at [expr {min(max($at, $low), $high)}]
                    set distance [expr {hypot($at + $width / 2 - $x, $dy)}]
                    if {$best eq "" || $distance < [lindex $best 0]} {
                        set best [list $distance $at $row_y $orient]
                    }
                }
                set left [expr {max($left, [lindex $gap 1])}]
            }
        }
    }
    return $best
}

proc spare_place {inst x y} {
    set width [[$inst getMaster] getWidth]
    set spot [spare_spot $x $y $width]
    if {$spot eq ""} {
        error "spares: no room for [$inst getName]"
    }
    lassign $spot distance left row_y orient
    $inst setOrient $orient
    $inst setLocation $left $row_y
    $inst setPlacementStatus FIRM    ;# FIXED in the DEF
    dict lappend ::spare_taken $row_y [list $left [expr {$left + $width}]]
}

# SPARE GROUPS
# Each region is {x0 y0 x1 y1} in microns; the level's own rows, or its core when it names none. Every region
# gets a grid of groups by spare_reach, and together at least spare_groups_least, shared by area.
proc spare_groups_add {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set regions [expr {[info exists ::spare_regions] ? $::spare_regions
                       : [list [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {$value / double($dbu)} }]]}]
    set total_area 0.0
    foreach region $regions {
        lassign $region x0 y0 x1 y1
        set total_area [expr {$total_area + ($x1 - $x0) * ($y1 - $y0)}]
    }
    spare_rows_read

    set group 0
    set cells 0
    foreach region $regions {
        lassign $region x0 y0 x1 y1
        set least [expr {int(ceil($::spare_groups_least * ($x1 - $x0) * ($y1 - $y0) / $total_area))}]
        lassign [spare_grid [expr {$x1 - $x0}] [expr {$y1 - $y0}] $::spare_reach $least] columns rows
        for {set row 0} {$row < $rows} {incr row} {
            for {set column 0} {$column < $columns} {incr column} {
                incr group
                set x [expr {round(($x0 + ($column + 0.5) * ($x1 - $x0) / $columns) * $dbu)}]
                set y [expr {round(($y0 + ($row + 0.5) * ($y1 - $y0) / $rows) * $dbu)}]
                incr cells [spare_group_add $block $group $x $y]
            }
        }
    }
    global_connect
    puts "spares: $group groups, $cells cells"
}

proc spare_group_add {block group x y} {
    set nets {}
    set insts {}
    dict for {kind tie} $::spare_ties {
        lassign $tie cell pin level
        set inst [odb::dbInst_create $block [spare_master $cell] [spare_name $group $kind]]
        set net [odb::dbNet_create $block [spare_name $group $level]]
        [$inst findITerm $pin] connect $net
        dict set nets $level $net
        lappend insts $inst
    }
    foreach {kind cell} $::spare_kinds {
        set inst [odb::dbInst_create $block [spare_master $cell] [spare_name $group $kind]]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set level [expr {[[$iterm getMTerm] getName] in $::spare_high_pins ? "hi" : "lo"}]
                $iterm connect [dict get $nets $level]
            }
        }
        lappend insts $inst
    }
    foreach inst [lsort -command spare_wider $insts] {
        spare_place $inst $x $y
    }

    # A dont_touch net takes no new pin, and a dont_touch flop stops the clock tree builder, so the hold comes
    # last and the flops get theirs after the tree.
    dict for {level net} $nets {
        $net setDoNotTouch 1
    }
    foreach inst $insts {
        if {![[$inst getMaster] isSequential]} {
            $inst setDoNotTouch 1
        }
    }
    llength $insts
}

proc spare_wider {a b} {
    expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}
}

proc spare_insts {} {
    lmap inst [[ord::get_db_block] getInsts] {
        expr {[regexp {^spare_g[0-9]+_} [$inst getName]] ? $inst : [continue]}
    }
}

# After the clock tree, the spare flops are held too.
proc spare_hold_flops {} {
    set held 0
    foreach inst [spare_insts] {
        if {[[$inst getMaster] isSequential]} {
            $inst setDoNotTouch 1
            incr held
        }
    }
    puts "spares: $held spare flops held"
}

# SPARE REPORT
# A table a group: its centre, then every cell with its master, place, status, hold and what each pin connects to.
proc spare_report {file} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set groups {}
    foreach inst [spare_insts] {
        regexp {^spare_g([0-9]+)_} [$inst getName] -> group
        dict lappend groups $group $inst
    }
    set cells [llength [spare_insts]]
    set channel [open $file w]
    puts $channel "Spare cells of $::design_top: [dict size $groups] groups, $cells cells"
    puts $channel "Kinds: [join [lmap {kind cell} $::spare_kinds { expr {"$kind $cell"} }] {, }]"
    puts $channel "Ties: [join [dict values [dict map {kind tie} $::spare_ties { expr {"$kind [lindex $tie 0] on spare_gNN_[lindex $tie 2]"} }]] {, }]"
    foreach group [lsort [dict keys $groups]] {
        set insts [lsort -command spare_by_name [dict get $groups $group]]
        set sum_x 0.0
        set sum_y 0.0
        foreach inst $insts {
            set box [$inst getBBox]
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        }
        set count [llength $insts]
        puts $channel ""
        puts $channel [format "Group %s at %.3f %.3f um: %d cells" $group \
            [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}] $count]
        puts $channel [format "  %-18s %-26s %9s %9s %-6s %-6s %-5s %s" instance master x y orient status touch pins]
        foreach inst $insts {
            set box [$inst getBBox]
            set pins {}
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND}} continue
                set net [$iterm getNet]
                lappend pins "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "open" : [$net getName]}]"
            }
            puts $channel [format "  %-18s %-26s %9.3f %9.3f %-6s %-6s %-5s %s" [$inst getName] [[$inst getMaster] getName] \
                [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getOrient] \
                [expr {[$inst isFixed] ? "FIXED" : [$inst getPlacementStatus]}] \
                [expr {[$inst isDoNotTouch] ? "yes" : "no"}] [join $pins " "]]
        }
    }
    close $channel
    puts "spares: [dict size $groups] groups, $cells cells in $file"
}

proc spare_by_name {a b} {
    string compare [$a getName] [$b getName]
}
