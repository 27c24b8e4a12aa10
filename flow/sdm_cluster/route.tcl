# LAYERS
# Over the tiles only M7 runs north to south, between the supply straps.
set route_adjustment 0.25
set hold_margin 5
