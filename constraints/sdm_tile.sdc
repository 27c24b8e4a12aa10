# MODE
# The layout flow reads this file with no mode set and leaves scan_en free, so that shift paths get hold repair.
# Sign-off names the mode in SIGNOFF_MODE.
set sdc_mode func
if {[info exists ::SIGNOFF_MODE]} {
    set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
}

# GRADE
# One layout serves both speed grades, 106.25 GBd and 113.4375 GBd. The layout flow reads no grade and closes at
# the faster one; sign-off names the grade in SDM_GRADE.
set sdc_grade 113gbd
if {[info exists ::SDM_GRADE]} {
    set sdc_grade $::SDM_GRADE
} elseif {[info exists ::env(SDM_GRADE)]} {
    set sdc_grade $::env(SDM_GRADE)
}
set grade_period [dict get {106gbd 941.18 113gbd 881.54} $sdc_grade]

# CLOCK clk
set period [dict get [list func $grade_period shift 10000.0] $sdc_mode]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_transition 20 [get_clocks clk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST
# Shift mode leaves scan_en free as the tester drives it, so that shift, the capture after it and the change of
# scan_en between them are all timed at 10 ns.
if {$sdc_mode ne "shift" && ([info exists ::SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)])} {
    # Functional sign-off holds the scan enable low.
    set_case_analysis 0 [get_ports scan_en]
}

# PORT ELECTRICAL
# Views for the top are written without the driver, because it would add its delay to every arc of the model.
if {![info exists ::sdc_no_driver] || !$::sdc_no_driver} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# BUDGETS
# Ports count from the mean clock arrival at the registers, so the budgets hold once the tree is built.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set input_share 0.45
set output_share 0.45
# The top's registers and wires give at least 40 ps at 106.25 GBd, and the same share of the cycle at the faster
# grade, in every mode.
set least_input_share 0.0425

# WEST samples from the top's input register
set_input_delay {*}$outside -max [expr {$input_share * $period}] [get_ports {smp_valid smp[*]}]
set_input_delay {*}$outside -min [expr {$least_input_share * $grade_period}] [get_ports {smp_valid smp[*]}]

# WEST decisions to the clamps and output register
set_output_delay {*}$outside -max [expr {$output_share * $period}] [get_ports {dec[*]}]
set_output_delay {*}$outside -min 0 [get_ports {dec[*]}]

# EAST LLRs to the clamps and output register
set_output_delay {*}$outside -max [expr {$output_share * $period}] [get_ports {llr_valid llr[*]}]
set_output_delay {*}$outside -min 0 [get_ports {llr_valid llr[*]}]

# NORTH reset and settings from the top's clk domain
set_input_delay {*}$outside -max [expr {$input_share * $period}] [get_ports {rst_n cfg_track_en cfg_llr_shift[*]}]
set_input_delay {*}$outside -min [expr {$least_input_share * $grade_period}] [get_ports {rst_n cfg_track_en cfg_llr_shift[*]}]

# NORTH status to the clamps and the toggle synchronizer
set_output_delay {*}$outside -max [expr {$output_share * $period}] [get_ports {sts_word[*] sts_version[*] sts_toggle}]
set_output_delay {*}$outside -min 0 [get_ports {sts_word[*] sts_version[*] sts_toggle}]

# NORTH scan
set_input_delay {*}$outside -max [expr {$input_share * $period}] [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min [expr {$least_input_share * $grade_period}] [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max [expr {$output_share * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
