# DENSITY
# Placement aims a little above the starting 58% so that repair and the tree still find room.
set place_density 0.66

# PORT BUFFERS
# Every switching port gets its own buffer, so that each input meets one known load and each output one driver.
buffer_ports -buffer_cell [kit_cell BUFx2 [lindex $design_vts 0]]

# SPARE CELLS
set spare_reach 20.0                ;# farthest a logic cell may lie from the centre of a group
set spare_groups_least 27           ;# about 1% of the 35,291 placed cells, at 13 cells a group
