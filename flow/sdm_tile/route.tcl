# LAYERS
# The read ports of the metric table cross the whole tile, so global routing keeps nearly all of the tracks
# on M2 to M6; at the kit's 0.25 it overflowed on M4 and M6.
set route_adjustment 0.05
set hold_margin 5
