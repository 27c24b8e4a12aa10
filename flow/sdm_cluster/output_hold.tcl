# OUTPUT HOLD BEFORE THE ROUTES
# The return registers reach eq_dec and fec_llr through an inverter and the port buffer, and their hold counts from
# the register nearest the mean clock arrival. On the placed estimate that hold read 12 to 19 ps worse than on the
# extracted layout, and one layout of the top had the clock stage's repair put about 1,700 buffers on these ports,
# which switch with every group. Their hold is therefore not repaired before the routes: while the clock and route
# stages repair hold, these ports' minimum output delay is lifted by a period, and the final stage, at the fast
# corner alone on extracted wires, puts its delay cells ahead of the ports that still need them.
set output_hold_ports {eq_dec[*] fec_llr_valid fec_llr[*]}

if {[info commands ::output_hold_repair_timing] eq ""} {
    rename ::repair_timing ::output_hold_repair_timing
    proc ::repair_timing {args} {
        if {"-hold" ni $args} {
            return [::output_hold_repair_timing {*}$args]
        }
        set ports [get_ports $::output_hold_ports]
        set_output_delay {*}$::clk_outside -min $::clk_period $ports
        set failed [catch {::output_hold_repair_timing {*}$args} result options]
        set_output_delay {*}$::clk_outside -min 0 $ports
        return -options $options $result
    }
}
