# LAYERS
# Over the tiles only M7 runs north to south, between the supply straps.
set route_adjustment 0.25

# HOLD
# Hold is met with margin after the tree. A margin just under zero keeps the repair from padding every end that
# meets hold narrowly, which took about 3,900 cells on the sample and return registers.
set hold_margin -0.1
set hold_buffer_percent 60
source $level_dir/output_hold.tcl
