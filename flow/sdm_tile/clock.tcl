# TREE
# The table and tracker registers sit behind the tile's own clock gates, and the gated branches are balanced
# against the free ones, so that a gate's delay does not land on the paths that its registers launch.
set cts_options {-balance_levels}

# HOLD
# Hold is repaired past the SDC's 8 ps, because the tile's hold reads a few ps worse in flat timing at the top.
set hold_margin 5
