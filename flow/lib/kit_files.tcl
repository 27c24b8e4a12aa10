# Kit files of a level for the GDS merge, printed as shell assignments.
source flow/lib/kit.tcl
source flow/$::env(FLOW_LEVEL)/setup.tcl
puts "tech='$kit_layer_map'"
set macro_lefs [expr {[info exists design_macro_lefs] ? $design_macro_lefs : ""}]
set macro_gds [expr {[info exists design_macro_gds] ? $design_macro_gds : ""}]
puts "lefs='[join [concat [list $kit_tech_lef] [kit_cell_lefs $design_vts] $macro_lefs]]'"
puts "gds='[join [concat [kit_gds $design_vts] $macro_gds]]'"
