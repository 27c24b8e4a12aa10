source scripts/sample_paths.tcl

if {[catch {
    set build [need FLOW_BUILD]
    set out [need SAMPLE_HOLD_OUT]
    set sample_min_delay [need SAMPLE_HOLD_MIN_DELAY]
    if {![string is double -strict $sample_min_delay]} {
        error "SAMPLE_HOLD_MIN_DELAY is $sample_min_delay, not a delay in ps"
    }
    readable $build/3_place.odb
    set result $out/clock_stage_$sample_min_delay.txt
    file delete $result

    # LEAST INPUT DELAY
    # The clock stage reads the SDC before and after the tree, and each reading sets the samples' least delay to 0;
    # here each is followed by the given delay, against the same reference as the SDC's.
    rename read_sdc ::original_read_sdc
    proc read_sdc {args} {
        uplevel 1 [list ::original_read_sdc {*}$args]
        set_input_delay {*}$::clk_outside -min $::sample_min_delay [get_ports {eq_smp_valid eq_smp[*]}]
    }

    # CLOCK STAGE
    # The flow's own stage, on the copy of the placed database in FLOW_BUILD, which it writes its 4_cts.odb beside.
    source flow/lib/cts.tcl

    set paths [sample_paths [sample_ports]]
    set cells [sample_cells $paths]
    set repair_cells [llength [lmap inst [[ord::get_db_block] getInsts] {
        expr {[string match hold* [$inst getName]] ? 1 : [continue]}
    }]]
    set lines [list "min_delay_ps $sample_min_delay" "registers [llength $paths]" "cells [llength $cells]" \
        "cells_by_master [cells_by_master $cells]" "area_um2 [format %.2f [cells_area $cells]]" \
        "design_cells_named_hold $repair_cells"]
    set channel [open $result w]
    puts $channel [join $lines \n]
    close $channel
} error]} {
    puts "Error: sample hold repair: $error"
    exit 1
}
puts "sample-hold-clock-stage: [llength $cells] hold cells ahead of the sample registers at a least delay of\
    $sample_min_delay ps"
exit 0
