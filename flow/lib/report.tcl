# Logic cells: everything but taps, end caps, fill and decap.
proc flow_logic_insts {} {
    set insts {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            continue
        }
        if {[string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
            continue
        }
        lappend insts $inst
    }
    return $insts
}

proc flow_area {insts} {
    set block [ord::get_db_block]
    set unit [expr {double([$block getDbUnitsPerMicron])}]
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / $unit / $unit}]
    }
    return $area
}

proc flow_core_area {} {
    set block [ord::get_db_block]
    set unit [expr {double([$block getDbUnitsPerMicron])}]
    set core [$block getCoreArea]
    expr {[$core dx] * [$core dy] / $unit / $unit}
}

# STAGE REPORT
# One line a figure in reports/STAGE.metrics, and the worst paths beside it. Utilization counts cells and
# taps over the core, without fill.
proc flow_report {stage {extra {}}} {
    set logic [flow_logic_insts]
    set placed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {![string match DECAP* $name] && ![string match FILLER* $name]} {
            lappend placed $inst
        }
    }
    set slvt 0
    foreach inst $logic {
        if {[string match *_SL [[$inst getMaster] getName]]} {
            incr slvt
        }
    }
    set cells [llength $logic]
    set figures [dict create stage $stage cells $cells]
    dict set figures cell_area_um2 [format %.1f [flow_area $logic]]
    set core [flow_core_area]
    if {$core > 0} {
        dict set figures core_area_um2 [format %.1f $core]
        dict set figures utilization_pct [format %.1f [expr {100.0 * [flow_area $placed] / $core}]]
    }
    dict set figures slvt_pct [format %.1f [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]]

    # Setup is read at the slow corner and hold at the fast one, each where this session has it.
    set slow [lindex $::design_corners 0]
    set fast [lindex $::design_corners end]
    if {$slow in $::flow_corners} {
        dict set figures setup_wns_ps [format %.1f [worst_slack -max -corner $slow]]
        dict set figures setup_tns_ps [format %.1f [total_negative_slack -max -corner $slow]]
    }
    if {$fast in $::flow_corners} {
        dict set figures hold_wns_ps [format %.1f [worst_slack -min -corner $fast]]
        dict set figures hold_tns_ps [format %.1f [total_negative_slack -min -corner $fast]]
    }

    # Power at the session's first corner with the timer's default activity: leakage holds, the rest only compares
    # runs with each other.
    set corner [lindex $::flow_corners 0]
    lassign [sta::design_power [sta::find_corner $corner]] internal switching leakage total
    dict set figures power_corner $corner
    dict set figures leakage_uw [format %.2f [expr {$leakage * 1e6}]]
    dict set figures power_uw [format %.1f [expr {$total * 1e6}]]
    set figures [dict merge $figures $extra]

    set channel [open $::build/reports/$stage.metrics w]
    dict for {name value} $figures {
        puts $channel "$name $value"
        puts [format "%-18s %s" $name $value]
    }
    close $channel

    if {$slow in $::flow_corners} {
        report_checks -path_delay max -corner $slow -group_path_count 10 -fields {slew cap fanout} \
            > $::build/reports/$stage.setup.rpt
    }
    if {$fast in $::flow_corners} {
        report_checks -path_delay min -corner $fast -group_path_count 10 > $::build/reports/$stage.hold.rpt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators \
        > $::build/reports/$stage.electrical.rpt
    return $figures
}
