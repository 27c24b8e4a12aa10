# OUTPUT HOLD BEFORE THE ROUTES
# The return registers reach eq_dec and fec_llr through an inverter and the port buffer, and their hold counts from
# the register nearest the mean clock arrival. On the placed estimate that hold read 12 to 19 ps worse than on the
# extracted layout, and one layout of the top had the clock stage's repair put about 1,700 buffers on these ports,
# which switch with every group. Their hold is therefore not repaired before the routes: while the clock and route
# stages repair hold, these ports' minimum output delay is lifted by a period, and the final stage, at the fast
# corner alone on extracted wires, puts its delay cells ahead of the ports that still need them.
set output_hold_ports {eq_dec[*] fec_llr_valid fec_llr[*]}

# RETURN REGISTER HOLD BEFORE THE ROUTES
# The return registers take the tiles' outputs through the clamps. The clock stage read their hold from the tiles
# far worse than sign-off reads it on the extracted layout: on one layout it buffered 26 of their data inputs, which
# sign-off then timed at +52.6 ps or more (+44.7 ps the least of all 2,001), and on another it buffered 1,286. These
# inputs switch with every group, so their hold is left to the final stage in the same way.
set return_hold_cells {u_return.eq_dec* u_return.fec_llr*}

if {[info commands ::output_hold_repair_timing] eq ""} {
    rename ::repair_timing ::output_hold_repair_timing
    proc ::repair_timing {args} {
        if {"-hold" ni $args} {
            return [::output_hold_repair_timing {*}$args]
        }
        set ports [get_ports $::output_hold_ports]
        set inputs [get_pins -of_objects [get_cells $::return_hold_cells] -filter "lib_pin_name == D"]
        set_output_delay {*}$::clk_outside -min $::clk_period $ports
        set_false_path -hold -to $inputs
        set failed [catch {::output_hold_repair_timing {*}$args} result options]
        unset_path_exceptions -hold -to $inputs
        set_output_delay {*}$::clk_outside -min 0 $ports
        return -options $options $result
    }
}
