# One corner a session: with several loaded, a view takes the slow corner's clock-to-output.
set flow_corners [list $::env(FLOW_VIEW_CORNER)]
source flow/lib/setup.tcl

flow_read_stage 6_final

# The driver on the ports would add its delay to every arc of the model.
set sdc_no_driver 1
set clock_tree_built 1
flow_constraints
extract_parasitics -ext_model_file $kit_rcx_rules

# The timer sees the extracted wires only once the SPEF is read back. A model written before that left the
# tile's clock tree and input hold arcs 40 ps (fast) to 70 ps (slow) short, and the top met hold on them
# where flat timing failed.
set corner [lindex $flow_corners 0]
file mkdir $build/views
write_spef $build/views/${design_top}_$corner.spef
read_spef $build/views/${design_top}_$corner.spef
write_timing_model -corner $corner -library_name ${design_top}_$corner $build/views/${design_top}_$corner.lib
if {$corner eq [lindex $design_corners 0]} {
    # Every layer in use is blocked over the whole block but its pins, so the level above routes no wire inside
    # the outline where the grown shapes would leave gaps beside the edge pins.
    write_abstract_lef -bloat_occupied_layers $build/views/$design_top.lef
    write_sdc $build/views/$design_top.sdc
}
