# INPUTS
# BOUNDARY_RUN is the top's sign-off output folder, read at BOUNDARY_CORNER in the low-power mode with the SDC at
# the grade in SDM_GRADE.
source scripts/boundary_session.tcl

if {[catch {
    set out [need BOUNDARY_OUT]
    file mkdir $out
    boundary_read_run [need BOUNDARY_RUN] [need BOUNDARY_CORNER] [need BOUNDARY_MACRO_LIBS]
    set ::env(SIGNOFF_MODE) lowpower
    set ::clock_tree_built 1
    need SDM_GRADE
    read_sdc [readable [need BOUNDARY_SDC]]
    set_propagated_clock [all_clocks]

    # LOW-POWER STATE
    # VDD_SW is off, so the tiles draw nothing and their views carry no power. The equalizer and the APB master
    # are idle and the sequencer holds its state, so no input toggles, while clk and apb_clk keep running. The
    # eight tile clock gates are closed, which this estimate does not see; their outputs drive only the tiles'
    # clock pins.
    set_power_activity -input -activity 0
    report_power -format json -digits 6 > $out/lowpower.json
    report_power -digits 6 > $out/lowpower.rpt
} error]} {
    puts "Error: boundary power cannot run: $error"
    exit 1
}
puts "boundary power: low-power state written to $out"
