# SWITCHED SUPPLY
# The tiles' own supply is a third net of this level, carried by the mesh and the M7 straps.
check_power_grid -net $design_switched_power
