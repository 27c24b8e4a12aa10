# All three corners are loaded, so that the reference register of each port budget lies near the mean arrival at
# every corner.
set flow_corners {slow typical fast}
source flow/lib/setup.tcl

set mode $::env(HANDOFF_MODE)
set grade $::env(SDM_GRADE)
set out $::env(HANDOFF_OUT)
file mkdir $out

flow_read_stage 6_final
foreach corner $flow_corners {
    read_spef -corner $corner $build/views/${design_top}_$corner.spef
}

set ::env(SIGNOFF_MODE) $mode
set clock_tree_built 1
check_read_sdc $design_sdc
set_propagated_clock [all_clocks]
write_sdc $out/${design_top}_${grade}_$mode.sdc

# REFERENCE ARRIVALS
# The early and late arrival at each budget's reference register, by corner, for the read-back harness.
set channel [open $out/reference_${grade}_$mode.tsv w]
foreach clock $design_clocks {
    set reference [at_mean_arrival $clock]
    set at [lsearch -exact $reference -reference_pin]
    if {$at < 0} {
        error "handoff: the budgets of $clock name no reference pin: $reference"
    }
    set pin [get_pins [lindex $reference $at+1]]
    foreach corner $flow_corners {
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
        if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            error "handoff: no rising arrival of $clock at [get_full_name $pin] at $corner:\n$text"
        }
        puts $channel [join [list $clock $corner [get_full_name $pin] $early $late] \t]
    }
}
close $channel
