# DESIGN
set design_top sdm_cluster
set design_sdc constraints/sdm_cluster.sdc
set design_clocks {clk apb_clk}
set design_wrappers {sdm_clock_gate sdm_sync sdm_clamp sdm_reset_sync}
# Asynchronous inputs, bounded by set_max_delay with no input delay
set design_async_inputs {rst_n apb_rst_n pm_pwr_good}

# LIBRARIES
set design_vts {RVT LVT}
set design_corners {slow fast}
# The samples have no minimum input delay, so each of the 1,400 first registers needs about 50 ps of padding at
# the fast corner; the kit's delay cells give it in fewer cells than buffers do. The decisions out to the equalizer
# need hold padding too, and at 881.54 ps their setup is as tight as the samples'. LVT hold cells are about 1.9 times
# slower at SS than at FF against 2.2 to 2.5 for RVT, so they pay for hold with less setup.
set design_hold_cells {HB1xp67 HB2xp67 HB3xp67 HB4xp67}
set design_hold_vt LVT

# TILE VIEWS
# The tile's abstract and its timing at each corner, written by the tile's own flow.
set tile_master sdm_tile
set tile_count 8
set tile_views build/sdm_tile/views
if {[info exists ::env(SDM_TILE_VIEWS)]} {
    set tile_views $::env(SDM_TILE_VIEWS)
}
set design_macro_lefs [list $tile_views/$tile_master.lef]
set design_macro_gds [list [file dirname $tile_views]/6_final.gds]
set design_macro_libs [dict create]
foreach corner {slow typical fast} {
    dict set design_macro_libs $corner [list $tile_views/${tile_master}_$corner.lib]
}

# SUPPLIES
set design_power VDD_AON
set design_ground VSS
set design_switched_power VDD_SW

# ROUTING
# Signals stop at M7; M8 and M9 carry the supply mesh alone.
set design_min_layer M2
set design_max_layer M7
set design_min_clock_layer M4

# SCAN
# Four chains on clk and one on apb_clk, as scan_in[32] to [36]; chains 0 to 31 belong to the tiles and only pass
# through their clamps.
set design_scan_groups {clk 4 apb_clk 1}
set design_scan_first_chain 32
set design_scan_enable scan_en
set design_scan_in scan_in
set design_scan_out scan_out
set design_scan_cell SDFHx1

# FLOORPLAN
set core_margin 1.08                ;# die edge to the rows
set bump_pitch 50.0
set strip_least 5.4                ;# narrowest row span in the west and east strips
set south_least 27.0                ;# narrowest south strip
set channel_height 7.56             ;# the channel north of each tile slot
set tile_slot_height 44.01          ;# release 1.3's tile height, which fixed the ports' places
set tile_halo {2.0 2.0}             ;# rows kept off the tile edges, as the tap step keeps them
set tap_distance 25
