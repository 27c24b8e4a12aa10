# TREE
# Hold is repaired past the SDC's 8 ps, because the tile's hold reads a few ps worse in flat timing at the top.
set hold_margin 5
