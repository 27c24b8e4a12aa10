set level $::env(FLOW_LEVEL)
set out_dir $::env(FLOW_BUILD)
set sources $::env(SYNTH_SOURCES)
set blackboxes [expr {[info exists ::env(SYNTH_BLACKBOX)] ? $::env(SYNTH_BLACKBOX) : ""}]
set parameters [expr {[info exists ::env(SYNTH_PARAMETERS)] ? $::env(SYNTH_PARAMETERS) : ""}]

source flow/lib/kit.tcl
source flow/$level/setup.tcl
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
read_liberty [kit_libs slow $design_vts]
read_lef [concat [list $kit_tech_lef] [kit_cell_lefs $design_vts]]
set first_vt [lindex $design_vts 0]
set_dont_use [concat $kit_dont_use $kit_synthesis_dont_use [kit_later_vt_sequential $design_vts]]
set_tie_cells -high [list [kit_cell TIEHIx1 $first_vt] H] -low [list [kit_cell TIELOx1 $first_vt] L]

# REGISTERS
# Every register of the RTL keeps its own flop and polarity, so sign-off can pair them with the RTL and the
# scan swap finds a DFFHQN for each.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
set options [list -top $design_top]
foreach box $blackboxes {
    lappend options -blackbox $box
}
foreach parameter $parameters {
    lappend options -parameter $parameter
}
read_rtl {*}$options {*}$sources
if {[info exists synth_grade]} {
    set ::SDM_GRADE $synth_grade
}
read_sdc -read_dir /opt/signoff $design_sdc

# WRAPPERS
# Clock gates, synchronizers and clamps under this level keep their cells as written.
foreach module $design_wrappers {
    set cells [get_cells -quiet -hierarchical -filter "ref_name =~ $module*"]
    if {$cells ne ""} {
        puts "synthesis: [llength $cells] instances of $module kept"
        set_dont_touch $cells
    }
}

synthesize -stages $out_dir/synth_stages

# RESULTS
file mkdir $out_dir/reports
report_results > $out_dir/reports/synth_results.rpt
report_cell_usage > $out_dir/reports/synth_cells.rpt
report_checks -path_count 20 > $out_dir/reports/synth_paths.rpt
write_netlist $out_dir/1_synth.v
