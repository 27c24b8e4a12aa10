# SUPPLIES
# The top joins the tile's grid by these net names.
add_global_connection -net $design_power -pin_pattern {^VDD$} -power
add_global_connection -net $design_ground -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power $design_power -ground $design_ground

# GRID
# Rails on M1, doubled on M2 as in the kit's own grid; straps on M5 and M6, whose M6 shapes are the tile's
# supply pins for the top's M7 straps.
define_pdn_grid -name tile -voltage_domains Core -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen
