source flow/lib/setup.tcl
source flow/lib/scan.tcl

flow_read_netlist $build/1_synth.v
flow_constraints

# OUTLINE, TRACKS AND PINS
flow_level_source floorplan

# SCAN SWAP
scan_swap

# TAPS
set tap [kit_cell TAPCELL [lindex $design_vts 0]]
if {![info exists tap_distance]} {
    set tap_distance 25
}
tapcell -distance $tap_distance -tapcell_master $tap -endcap_master $tap

# POWER GRID
flow_level_source pdn

flow_save 2_floorplan
flow_report 2_floorplan
