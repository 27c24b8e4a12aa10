# TREE
# The port registers line the west and east edges over 410 um of height, and their arrivals must stay within
# 30 ps of the mean, so sinks are clustered small and the levels behind the tile clock gates are balanced.
set cts_options {-sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 40 -balance_levels}

# HOLD
# The samples arrive with no minimum input delay, so every first register needs a few ps of hold padding; the
# margin also covers the tile's hold, which reads a little worse in flat timing.
set hold_margin 5
set hold_buffer_percent 60

# SAMPLE HOLD STAGE
# The samples may change at the clock edge, so each first register needs padding for hold at both corners, and what
# the padding costs at SS comes out of the 241.5 ps that the west edge leaves. The pad is one LVT hold cell a bit, or
# the largest with a smaller one behind it. LVT hold cells are about 1.9 times slower at SS than at FF, against 2.2
# to 2.5 for RVT, so they buy the FF delay for less setup. Every choice is tried in place, and the one kept leaves
# the larger of the two margins with setup counted once and hold twice. Cells and nets are then held, so no later
# repair moves the balance. The slacks are those of the tree's session, with both corners loaded.
set sample_pad_cells [lmap cell {HB1xp67 HB2xp67 HB3xp67 HB4xp67} { kit_cell $cell LVT }]
set sample_hold_weight 2.0

proc sample_slacks {pin} {
    set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max -scenes slow] 0] slack]
    set hold [get_property [lindex [find_timing_paths -to $pin -path_delay min] 0] slack]
    list $setup $hold
}

# Takes a pad out again, joining its loads to its input net.
proc bypass_pad {pad} {
    set input [[$pad findITerm A] getNet]
    set output [[$pad findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $pad} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $output
}

proc sample_pad {end name index} {
    insert_buffer -buffer_cell [lindex $::sample_pad_cells 0] -load_pins $end -buffer_name pad${index}_$name \
        -net_name pad${index}_${name}_net
    set pad [[sta::sta_to_db_pin $end] getNet]
    foreach iterm [$pad getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "sample hold stage: no pad ahead of $name"
}

proc sample_hold_stage {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set report [open $::build/reports/4_cts.sample_hold.txt w]
    puts $report "port\tcells\tsetup_ps\thold_ps"
    set counts {}
    set largest [$db findMaster [lindex $::sample_pad_cells end]]
    # The pad cells are barred from the repairs like every fractional drive, and allowed for this stage alone.
    unset_dont_use [get_lib_cells $::sample_pad_cells]
    foreach bterm [$block getBTerms] {
        if {![string match {eq_smp*} [$bterm getName]]} continue

        # The register at the end of a chain of single loads: the port buffer, and for eq_smp_valid its gate
        set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
        set net [[$buffer findITerm Y] getNet]
        set end ""
        for {set depth 0} {$depth < 3 && $end eq ""} {incr depth} {
            set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
            if {[llength $loads] != 1} break
            set load [lindex $loads 0]
            if {[[[$load getInst] getMaster] isSequential]} {
                set end [sta::db_to_sta_pin $load]
            } else {
                set outputs [lmap iterm [[$load getInst] getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
                set net [[lindex $outputs 0] getNet]
            }
        }
        if {$end eq ""} {
            error "sample hold stage: [$bterm getName] reaches no single register from its buffer"
        }

        # Every choice in place
        set choices [list [list {} {*}[sample_slacks $end]]]
        $net setDoNotTouch 0
        set name [string map {[ _ ] _} [$bterm getName]]
        set first [sample_pad $end $name 1]
        foreach cell $::sample_pad_cells {
            $first swapMaster [$db findMaster $cell]
            lappend choices [list [list $cell] {*}[sample_slacks $end]]
        }
        $first swapMaster $largest
        set second [sample_pad $end $name 2]
        foreach cell [lrange $::sample_pad_cells 0 end-1] {
            $second swapMaster [$db findMaster $cell]
            lappend choices [list [list [$largest getName] $cell] {*}[sample_slacks $end]]
        }
        set best ""
        foreach choice $choices {
            lassign $choice cells setup hold
            set score [expr {min($setup, $::sample_hold_weight * $hold)}]
            if {$best eq "" || $score > [lindex $best end]} {
                set best [list $cells $setup $hold $score]
            }
        }
        lassign $best cells setup hold

        # The choice kept and held
        if {[llength $cells] == 0} {
            bypass_pad $second
            bypass_pad $first
            set pads {}
        } elseif {[llength $cells] == 1} {
            bypass_pad $second
            set pads [list $first]
        } else {
            set pads [list $first $second]
        }
        [[sta::sta_to_db_pin $end] getNet] setDoNotTouch 1
        foreach pad $pads cell $cells {
            $pad swapMaster [$db findMaster $cell]
            $pad setDoNotTouch 1
            foreach iterm [$pad getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                    [$iterm getNet] setDoNotTouch 1
                }
            }
        }
        dict incr counts [expr {[llength $cells] ? [join $cells +] : "none"}]
        puts $report [format "%s\t%s\t%.1f\t%.1f" [$bterm getName] [expr {[llength $cells] ? [join $cells +] : "none"}] \
            $setup $hold]
    }
    close $report
    set_dont_use [get_lib_cells $::sample_pad_cells]
    puts "sample hold stage: $counts"
}

proc level_tree_built {} {
    sample_hold_stage
}
