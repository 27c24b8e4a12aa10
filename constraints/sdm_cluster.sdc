# MODE
# The layout flow reads this file with no mode set and leaves the scan enable free, so that shift paths get hold
# repair. Sign-off names the mode (func, shift or lowpower) in SIGNOFF_MODE.
set sdc_mode func
if {[info exists ::SIGNOFF_MODE]} {
    set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
}
set sdc_signoff [expr {[info exists ::SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)]}]

# GRADE
# One layout serves both speed grades, 106.25 GBd and 113.4375 GBd. The layout flow reads no grade and closes at
# the faster one; sign-off names the grade in SDM_GRADE. The neighbours' port delays are the same at both grades.
set sdc_grade 113gbd
if {[info exists ::SDM_GRADE]} {
    set sdc_grade $::SDM_GRADE
} elseif {[info exists ::env(SDM_GRADE)]} {
    set sdc_grade $::env(SDM_GRADE)
}
set grade_period [dict get {106gbd 941.18 113gbd 881.54} $sdc_grade]

# CLOCKS
set shift_period 10000.0
set clk_period [dict get [list func $grade_period shift $shift_period lowpower $grade_period] $sdc_mode]
set apb_period 10000.0
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
set_clock_uncertainty -setup 28 [get_clocks {clk apb_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk apb_clk}]
set_clock_transition 20 [get_clocks {clk apb_clk}]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# CROSSINGS clk and apb_clk
# Settings, status and power handshakes cross through synchronizers or are qualified by a synchronized flag, so
# each crossing is bounded to one period of the faster clock, with no hold check between the unrelated clocks.
# From apb_clk the bound also takes in the clamp enables, which reach every return register and the tiles' scan
# outputs. An enable changes only while the synchronized quiet flag holds the return registers' inputs at 0, or at
# a supply fault, which loses the groups in flight anyway.
set crossing_bound [expr {min($clk_period, $apb_period)}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
# Hold between asynchronous clocks has no meaning; the synchronizers take the metastability.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]

# TEST
if {$sdc_mode eq "shift"} {
    # Shift is timed as the tester runs it: test mode on and scan_en free, so that shift, the capture after it and
    # the change of scan_en between them are all timed, both clocks at 10 ns.
    set_case_analysis 1 [get_ports scan_mode]
} else {
    # Test mode is static and off outside test; it only opens the clamps and bypasses the reset synchronizers.
    set_case_analysis 0 [get_ports scan_mode]
    if {$sdc_signoff} {
        # Functional and low-power sign-off hold the scan enable low; the layout flow leaves it free.
        set_case_analysis 0 [get_ports scan_en]
    }
}

# LOW POWER
if {$sdc_mode eq "lowpower"} {
    # VDD_SW is off, so the tiles have no arcs and only paths among always-on cells are timed.
    set_disable_timing [get_cells {u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5 u_tile_6 u_tile_7}]
}

# PORT ELECTRICAL
# Views are written without the driver, because it would add its delay to every arc of a model.
if {![info exists ::sdc_no_driver] || !$::sdc_no_driver} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# BUDGETS
# Ports count from the mean clock arrival at the registers, so the budgets hold once the tree is built.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival apb_clk]
set equalizer_delay [dict get {func 612 shift 4000 lowpower 612} $sdc_mode]
set decoder_delay [dict get {func 420 shift 4000 lowpower 420} $sdc_mode]
set south_delay [expr {0.4 * $apb_period}]
set scan_delay [expr {0.4 * $clk_period}]

# WEST equalizer on clk
set_input_delay {*}$clk_outside -max $equalizer_delay [get_ports {eq_smp_valid eq_smp[*]}]
set_input_delay {*}$clk_outside -min 0 [get_ports {eq_smp_valid eq_smp[*]}]
set_output_delay {*}$clk_outside -max $equalizer_delay [get_ports {eq_dec[*]}]
set_output_delay {*}$clk_outside -min 0 [get_ports {eq_dec[*]}]

# WEST main reset
# rst_n asserts asynchronously and is released through two-flop synchronizers on both clocks, so it has no input
# delay and is bounded like a crossing. The bound stops at the synchronizers' clear pins, because test mode passes
# rst_n straight through them, and it would then also bound the paths into every register that rst_n resets.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n] -to [all_registers -async_pins]
set_false_path -hold -from [get_ports rst_n] -to [all_registers -async_pins]

# EAST inner decoder on clk
set_output_delay {*}$clk_outside -max $decoder_delay [get_ports {fec_llr_valid fec_llr[*]}]
set_output_delay {*}$clk_outside -min 0 [get_ports {fec_llr_valid fec_llr[*]}]

# SOUTH APB on apb_clk
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max $south_delay $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max $south_delay $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# SOUTH APB reset
# apb_rst_n asserts asynchronously and reaches synchronizers on both clocks, the clk side through the reset of the
# power state, so like rst_n it has no input delay and is bounded like a crossing, up to the synchronizers' clear
# pins.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports apb_rst_n] -to [all_registers -async_pins]
set_false_path -hold -from [get_ports apb_rst_n] -to [all_registers -async_pins]

# SOUTH power manager handshake on apb_clk
set_input_delay {*}$apb_outside -max $south_delay [get_ports pm_pdn_req]
set_input_delay {*}$apb_outside -min 0 [get_ports pm_pdn_req]
set_output_delay {*}$apb_outside -max $south_delay [get_ports pm_pdn_ack]
set_output_delay {*}$apb_outside -min 0 [get_ports pm_pdn_ack]

# SOUTH power good
# pm_pwr_good is asynchronous to both clocks: it clears the supply fault flop at once and reaches the sequencer
# through a synchronizer, so it has no input delay and is bounded like a crossing.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports pm_pwr_good]
set_false_path -hold -from [get_ports pm_pwr_good]

# SOUTH scan on the clock of each chain
# Chains 0 to 35 are on clk (tiles and top), chain 36 on apb_clk.
set clk_chains {}
for {set chain 0} {$chain < 36} {incr chain} {
    lappend clk_chains $chain
}
set clk_scan_in [get_ports [lmap chain $clk_chains {format {scan_in[%d]} $chain}]]
set clk_scan_out [get_ports [lmap chain $clk_chains {format {scan_out[%d]} $chain}]]
# The tester sets scan_mode before the first shift and holds it to the last, so it takes no share of the period.
set_input_delay {*}$clk_outside 0 [get_ports scan_mode]
if {$sdc_mode eq "shift"} {
    # The tester drives scan_en on the same timing as the scan inputs, so it takes the same 40% of the shift period.
    # It enables the chains of both clocks and is timed against each.
    set scan_enable_delay [expr {0.4 * $shift_period}]
    set_input_delay {*}$clk_outside -max $scan_enable_delay [get_ports scan_en]
    set_input_delay {*}$clk_outside -min 0 [get_ports scan_en]
    set_input_delay {*}$apb_outside -max $scan_enable_delay -add_delay [get_ports scan_en]
    set_input_delay {*}$apb_outside -min 0 -add_delay [get_ports scan_en]
} else {
    set_input_delay {*}$clk_outside 0 [get_ports scan_en]
}
set_input_delay {*}$clk_outside -max $scan_delay $clk_scan_in
set_input_delay {*}$clk_outside -min 0 $clk_scan_in
set_output_delay {*}$clk_outside -max $scan_delay $clk_scan_out
set_output_delay {*}$clk_outside -min 0 $clk_scan_out
if {$sdc_mode ne "shift"} {
    # The tester reads the chains only in shift; outside it the scan outputs carry nothing that is sampled, and
    # tile 0's chain crosses the whole die to reach them.
    set_false_path -setup -to [get_ports {scan_out[*]}]
    # Likewise no flop selects its scan input outside shift, so nothing from the scan inputs is captured; the tile
    # models keep their scan input arcs whatever the scan enable holds.
    set_false_path -setup -from [get_ports {scan_in[*]}]
}
set_input_delay {*}$apb_outside -max $south_delay [get_ports {scan_in[36]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[36]}]
set_output_delay {*}$apb_outside -max $south_delay [get_ports {scan_out[36]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[36]}]

# SCAN ENABLE IN THE LAYOUT FLOW
if {!$sdc_signoff} {
    # The flow times the functional clocks only, and scan_en changes only at the 10 ns test clock, between a shift
    # and a capture, so its paths are bounded by the shift period. Shift sign-off adds the tester's 4 ns to them,
    # which the tree meets with about half of the 6 ns left to spare.
    set_max_delay $shift_period -from [get_ports scan_en]
}
