# DENSITY
# Placement aims a little above the starting 58% so that repair and the tree still find room.
set place_density 0.66

# PORT BUFFERS
# Every switching port gets its own buffer, so that each input meets one known load and each output one driver.
buffer_ports -buffer_cell [kit_cell BUFx2 [lindex $design_vts 0]]
