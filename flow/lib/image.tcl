set level $::env(FLOW_LEVEL)
set build $::env(FLOW_BUILD)
source flow/lib/kit.tcl
source flow/$level/setup.tcl

read_lef $kit_tech_lef
foreach lef [kit_cell_lefs $design_vts] {
    read_lef $lef
}
if {[info exists design_macro_lefs]} {
    foreach lef $design_macro_lefs {
        read_lef $lef
    }
}
read_def $build/6_final.def

# PICTURE
# About 600 pixels on the longer side hold the file near 200 kB.
set die [[ord::get_db_block] getDieArea]
set longer [expr {max([$die dx], [$die dy]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
# The supply straps would cover the cells, so they are taken out of this session's copy before drawing.
foreach net [[ord::get_db_block] getNets] {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
}
save_image -resolution [expr {$longer / 600.0}] $::env(FLOW_IMAGE)
