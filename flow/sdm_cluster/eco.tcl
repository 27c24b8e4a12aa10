# ECO MARGINS
# The port budgets count from the register nearest the mean clock arrival, and sign-off, with its own extraction,
# picks another one than this flow: it read the hold of eq_smp[880] at -1.8 ps where the flow read +9.1 ps. Ends
# within 12 ps of the bound get their delay cell.
set eco_hold_margin 12

# With the ports held at release 1.3's places the datapath registers are clocked a little earlier against the tiles,
# and a trial read about 640 tile sample inputs within that margin on the extracted layout where the clock stage's
# estimate had them above its 5 ps. Each gets its delay cell here, where the wires are known.
set eco_hold_cells_most 1000

# ROUTED SAMPLE STAGE
# The clock stage's choice of sample pads is made again on the routed layout (flow/sdm_cluster/clock.tcl).
source $level_dir/clock.tcl

proc level_final_setup {} {
    sample_table_write $::build/reports/6_eco.sample_slow.txt
}

proc level_final_hold {} {
    sample_table_write $::build/reports/6_final.sample_fast.txt
    global_route -start_incremental
    set changed [sample_stage_routed $::build/reports/6_eco.sample_slow.txt $::build/reports/6_final.sample_fast.txt \
        $::build/reports/6_final.sample_hold.txt]
    if {[llength $changed]} {
        detailed_placement
    }
    global_route -end_incremental
    if {[llength $changed]} {
        detailed_route -output_drc $::build/reports/6_sample_stage.drc.rpt
        extract_parasitics -for_timing -ext_model_file $::kit_rcx_rules
    }
    puts "final: the routed sample stage changed [llength $changed] pad cells"
}
