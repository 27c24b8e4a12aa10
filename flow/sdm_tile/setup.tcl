# DESIGN
set design_top sdm_tile
set design_sdc constraints/sdm_tile.sdc
set design_clocks {clk}
set design_wrappers {sdm_clock_gate sdm_sync sdm_clamp}

# LIBRARIES
# RVT comes first, so flops, clock buffers, taps and fill are RVT; SLVT stays out unless paths need it.
set design_vts {RVT LVT}
# Synthesis maps for the 106.25 GBd grade. Its netlist sizes the core at 58%, so both grades keep the footprint of
# release 1.0, and the layout's repair closes the faster grade on placed wires.
set synth_grade 106gbd
set design_corners {slow fast}

# SUPPLIES
set design_power VDD_SW
set design_ground VSS
set supply_landing_pitch 10.8       ;# the top's M7 straps of one net across the tile
set supply_landing_offset 7.076     ;# centre of the first VDD_SW strap from the west edge; VSS half a pitch on
set supply_landing_width 0.544

# ROUTING
set design_min_layer M2
set design_max_layer M6
set design_min_clock_layer M4

# SCAN
set design_scan_chains 4
set design_scan_clock clk
set design_scan_enable scan_en
set design_scan_in scan_in
set design_scan_out scan_out
set design_scan_cell SDFHx1
