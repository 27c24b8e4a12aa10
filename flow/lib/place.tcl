source flow/lib/setup.tcl
source flow/lib/scan.tcl
source flow/lib/spares.tcl

flow_read_stage 2_floorplan
flow_constraints
set place_density 0.65
set place_setup_margin 0
flow_level_source place

# FIRST PLACEMENT
# A quick placement gives the flops their places, so that the chains can be stitched by location.
global_placement -density $place_density
scan_stitch

# SPARE CELLS
# Added once the chains are stitched, so that no spare flop joins them, and fixed before the cells around them are
# placed.
spare_groups_add

# PLACEMENT
# The timing-driven placement takes out buffers that it finds of no use, and it took out the port buffers of
# apb_paddr[6] to [8] at the top. Every port must keep its buffer, so the nets between ports and their buffers are
# held while it runs.
set port_nets {}
if {[info exists scan_enable_leaf_loads]} {
    scan_enable_tree $scan_enable_leaf_loads $scan_enable_leaf_span
}
foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend port_nets $net
    }
}
global_placement -timing_driven -density $place_density
foreach net $port_nets {
    $net setDoNotTouch 0
}
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $place_setup_margin
detailed_placement

# CHECKS
check_placed
check_supplies
check_constrained

flow_save 3_place
write_def $build/3_place.def
write_verilog -remove_cells [list [kit_cell TAPCELL [lindex $design_vts 0]]] $build/3_place.v
flow_report 3_place
