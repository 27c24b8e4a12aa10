# TREE
# The port registers line the west and east edges over 410 um of height, and their arrivals must stay within
# 30 ps of the mean, so sinks are clustered small and the levels behind the tile clock gates are balanced.
set cts_options {-sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 40 -balance_levels}

# HOLD
# The samples arrive with no minimum input delay, so every first register needs a few ps of hold padding; the
# margin also covers the tile's hold, which reads a little worse in flat timing.
set hold_margin 5
set hold_buffer_percent 60
