# DENSITY
# Placement aims a little above the starting 58% so that repair and the tree still find room.
set place_density 0.66
