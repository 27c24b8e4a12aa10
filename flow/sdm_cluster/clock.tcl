# TREE
# The port registers line the west and east edges over 410 um of height, and their arrivals must stay within
# 30 ps of the mean, so sinks are clustered small and the levels behind the tile clock gates are balanced.
set cts_options {-sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 40 -balance_levels}

# HOLD
# The samples arrive with no minimum input delay, so every first register needs a few ps of hold padding; the
# margin also covers the tile's hold, which reads a little worse in flat timing.
set hold_margin 5
set hold_buffer_percent 60
source $level_dir/output_hold.tcl

# SAMPLE HOLD STAGE
# The samples may change at the clock edge, so each first register needs padding for hold at both corners, and what
# the padding costs at SS comes out of the 241.5 ps that the west edge leaves. The pad is a pair of the level's LVT
# hold cells a bit, the first the larger, ten choices in all. Every choice is tried in place,
# and the one kept leaves the larger of the two margins with setup counted once and hold twice. Cells and nets are
# then held, so no later repair moves the balance.
# The choices are timed one corner a session, as sign-off times them. With both corners loaded the port budgets
# count from one reference register for both, and a trial read the hold at FF 20 ps better than a session of the
# fast corner alone.
set sample_pad_cells [lmap cell $design_hold_cells { kit_cell $cell [design_hold_vt] }]
set sample_hold_weight 2.0
# Aims above zero: on release 1.3's layout sign-off read each bit's setup 6.4 ps worse at the median than the final
# stage's choice and up to 11 ps worse, and its hold 1.8 ps better and up to 2.6 ps worse (make sample-aim).
set sample_setup_aim 11.0
set sample_hold_aim 4.0

# {port end_pin pads} of every sample bit: the register at the end of a chain of single loads from the port buffer,
# through the gate of eq_smp_valid and the pads once they are in
proc sample_ends {} {
    set ends {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![string match {eq_smp*} [$bterm getName]]} continue
        set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
        set net [[$buffer findITerm Y] getNet]
        set end ""
        set pads {}
        for {set depth 0} {$depth < 5 && $end eq ""} {incr depth} {
            set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
            if {[llength $loads] != 1} break
            set load [lindex $loads 0]
            if {[[[$load getInst] getMaster] isSequential]} {
                set end [sta::db_to_sta_pin $load]
            } else {
                if {[string match pad* [[$load getInst] getName]]} {
                    lappend pads [$load getInst]
                }
                set outputs [lmap iterm [[$load getInst] getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
                set net [[lindex $outputs 0] getNet]
            }
        }
        if {$end eq ""} {
            error "sample hold stage: [$bterm getName] reaches no single register from its buffer"
        }
        lappend ends [list [$bterm getName] $end $pads]
    }
    return $ends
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

proc sample_pad {end port index} {
    set name [string map {[ _ ] _} $port]
    [[sta::sta_to_db_pin $end] getNet] setDoNotTouch 0
    insert_buffer -buffer_cell [lindex $::sample_pad_cells 0] -load_pins $end -buffer_name pad${index}_$name \
        -net_name pad${index}_${name}_net
    foreach iterm [[[sta::sta_to_db_pin $end] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "sample hold stage: no pad ahead of $port"
}

# Two pads a bit, the first the larger, so that the final stage can change their cells in place.
proc sample_choices {} {
    set choices {}
    foreach lead $::sample_pad_cells {
        foreach cell [lrange $::sample_pad_cells 0 [lsearch $::sample_pad_cells $lead]] {
            lappend choices [list $lead $cell]
        }
    }
    return $choices
}

# Puts the pads of a choice ahead of the end, or changes the pads there to it, and returns them.
proc sample_choice_apply {port end pads cells} {
    set db [ord::get_db]
    while {[llength $pads] > [llength $cells]} {
        bypass_pad [lindex $pads end]
        set pads [lrange $pads 0 end-1]
    }
    while {[llength $pads] < [llength $cells]} {
        lappend pads [sample_pad $end $port [expr {[llength $pads] + 1}]]
    }
    foreach pad $pads cell $cells {
        if {[[$pad getMaster] getName] ne $cell} {
            $pad swapMaster [$db findMaster $cell]
        }
    }
    return $pads
}

# In a session of one corner: the setup and hold slack of every choice at every sample end, as a table
proc sample_stage_measure {corner table} {
    set channel [open $table w]
    foreach item [sample_ends] {
        lassign $item port end pads
        foreach cells [sample_choices] {
            set pads [sample_choice_apply $port $end $pads $cells]
            set setup [get_property [lindex [find_timing_paths -to $end -path_delay max] 0] slack]
            set hold [get_property [lindex [find_timing_paths -to $end -path_delay min] 0] slack]
            puts $channel [join [list $port [join $cells +] $setup $hold] \t]
        }
        sample_choice_apply $port $end $pads {}
    }
    close $channel
}

# The choice with the larger margin: setup at SS counted once, the worse hold of the two corners twice
proc sample_best {slacks port} {
    set best ""
    foreach cells [sample_choices] {
        set key [join $cells +]
        lassign [dict get $slacks $port $key slow] setup slow_hold
        lassign [dict get $slacks $port $key fast] - fast_hold
        set hold [expr {min($slow_hold, $fast_hold)}]
        set score [expr {min($setup - $::sample_setup_aim, $::sample_hold_weight * ($hold - $::sample_hold_aim))}]
        if {$best eq "" || $score > [lindex $best end]} {
            set best [list $cells $setup $hold $score]
        }
    }
    return $best
}

proc sample_hold_stage {} {
    set block [ord::get_db_block]
    set scratch $::build/sample_stage
    file mkdir $scratch
    write_db $scratch/tree.odb

    # Each corner timed in a session of its own
    if {![info exists ::env(FLOW_SESSION)]} {
        error "sample hold stage: FLOW_SESSION names no layout session to time the corners in"
    }
    set slacks {}
    foreach corner $::design_corners {
        set table $scratch/$corner.txt
        file delete $table
        exec -ignorestderr env SAMPLE_STAGE_CORNER=$corner SAMPLE_STAGE_DB=$scratch/tree.odb SAMPLE_STAGE_TABLE=$table \
            {*}$::env(FLOW_SESSION) -log $scratch/$corner.log flow/lib/sample_stage.tcl > /dev/null
        set channel [open $table r]
        foreach line [split [string trim [read $channel]] \n] {
            lassign [split $line \t] port cells setup hold
            dict set slacks $port $cells $corner [list $setup $hold]
        }
        close $channel
    }

    # The best choice of each bit, put in and held
    set report [open $::build/reports/4_cts.sample_hold.txt w]
    puts $report "port\tcells\tsetup_ps\thold_ps"
    set counts {}
    foreach item [sample_ends] {
        lassign $item port end
        if {![dict exists $slacks $port]} {
            error "sample hold stage: no slacks for $port"
        }
        set best [sample_best $slacks $port]
        lassign $best cells setup hold
        set pads [sample_choice_apply $port $end {} $cells]
        [[sta::sta_to_db_pin $end] getNet] setDoNotTouch 1
        foreach pad $pads {
            $pad setDoNotTouch 1
            [[$pad findITerm A] getNet] setDoNotTouch 1
            [[$pad findITerm Y] getNet] setDoNotTouch 1
        }
        set key [join $cells +]
        dict incr counts $key
        puts $report [format "%s\t%s\t%.1f\t%.1f" $port $key $setup $hold]
    }
    close $report
    puts "sample hold stage: $counts"
}

proc level_tree_built {} {
    sample_hold_stage
}

# ROUTED SAMPLE STAGE
# The clock stage's choice reads the placed wires and tree. On a trial layout sign-off then read each bit's setup
# 2 ps worse at the median than the stage did, and its spread was 8 ps either way, more than the window of the worst
# bits, since the routes move the sample registers' clock arrivals. So the final stage chooses again on the routed
# and extracted layout: the slow corner's session writes each choice's slacks, with both pads' cells changed in
# place, and the fast corner's session chooses, changes the cells that differ, and routes them again.
proc sample_table_write {table} {
    set db [ord::get_db]
    set channel [open $table w]
    foreach item [sample_ends] {
        lassign $item port end pads
        if {[llength $pads] != 2} {
            error "sample stage: $port has [llength $pads] pads, two expected"
        }
        set kept [lmap pad $pads { [$pad getMaster] getName }]
        foreach pad $pads {
            $pad setDoNotTouch 0
        }
        foreach cells [sample_choices] {
            foreach pad $pads cell $cells {
                $pad swapMaster [$db findMaster $cell]
            }
            set setup [get_property [lindex [find_timing_paths -to $end -path_delay max] 0] slack]
            set hold [get_property [lindex [find_timing_paths -to $end -path_delay min] 0] slack]
            puts $channel [join [list $port [join $cells +] $setup $hold] \t]
        }
        foreach pad $pads cell $kept {
            $pad swapMaster [$db findMaster $cell]
            $pad setDoNotTouch 1
        }
    }
    close $channel
}

proc sample_table_read {slacks corner table} {
    set channel [open $table r]
    foreach line [split [string trim [read $channel]] \n] {
        lassign [split $line \t] port cells setup hold
        dict set slacks $port $cells $corner [list $setup $hold]
    }
    close $channel
    return $slacks
}

# Returns the pads whose cells changed.
proc sample_stage_routed {slow_table fast_table report} {
    set db [ord::get_db]
    set slacks [sample_table_read {} slow $slow_table]
    set slacks [sample_table_read $slacks fast $fast_table]
    set changed {}
    set channel [open $report w]
    puts $channel "port\tcells\tsetup_ps\thold_ps"
    foreach item [sample_ends] {
        lassign $item port end pads
        lassign [sample_best $slacks $port] cells setup hold
        foreach pad $pads cell $cells {
            if {[[$pad getMaster] getName] ne $cell} {
                $pad setDoNotTouch 0
                $pad swapMaster [$db findMaster $cell]
                $pad setDoNotTouch 1
                lappend changed $pad
            }
        }
        puts $channel [format "%s\t%s\t%.1f\t%.1f" $port [join $cells +] $setup $hold]
    }
    close $channel
    return $changed
}
