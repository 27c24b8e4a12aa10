# Kit files of a level, printed as shell assignments.
source flow/lib/kit.tcl
source flow/$::env(FLOW_LEVEL)/setup.tcl
puts "tech='$kit_layer_map'"
# The GDS merge finds LEFs from the DEF's folder, so the level's own views are given as full paths.
set macro_lefs [expr {[info exists design_macro_lefs] ? [lmap path $design_macro_lefs { file normalize $path }] : ""}]
set macro_gds [expr {[info exists design_macro_gds] ? [lmap path $design_macro_gds { file normalize $path }] : ""}]
puts "lefs='[join [concat [list $kit_tech_lef] [kit_cell_lefs $design_vts] $macro_lefs]]'"
puts "gds='[join [concat [kit_gds $design_vts] $macro_gds]]'"
puts "rc='$kit_rc_script'"
# Cell functions are the same at every corner, so the first one serves.
puts "libs='[join [kit_libs [lindex $design_corners 0] $design_vts]]'"
