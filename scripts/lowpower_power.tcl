# LIBRARIES AND NETLIST
foreach library $::env(LOWPOWER_LIBS) {
    read_liberty $library
}
read_verilog $::env(LOWPOWER_NETLIST)
link_design sdm_cluster
if {$::env(LOWPOWER_SPEF) ne ""} {
    read_spef $::env(LOWPOWER_SPEF)
}

# CONSTRAINTS
# The low-power mode of the grade, with the clocks propagated through the tree as after the clock stage.
set ::env(SIGNOFF_MODE) lowpower
set ::env(SDM_GRADE) $::env(LOWPOWER_GRADE)
source constraints/sdm_cluster.sdc
set_propagated_clock [all_clocks]
puts "CLOCK clk [get_property [get_clocks clk] period]"

# ACTIVITY
# The timer's own readers annotate instance pins only, and the simulation dumps the top's nets, so every pin of each
# dumped net takes the net's activity here. Input ports take it as well.
source $::env(LOWPOWER_ACTIVITY)
set clock clk
set annotated 0
foreach group $activity_groups {
    lassign $group activity duty names
    set nets [get_nets -quiet $names]
    incr annotated [llength $nets]
    set pins [get_pins -quiet -of_objects $nets]
    if {[llength $pins]} {
        set_power_activity -pins $pins -activity $activity -duty $duty -clock $clock
    }
    set inputs [get_ports -quiet -filter "direction == input" $names]
    if {[llength $inputs]} {
        set_power_activity -input_ports $inputs -activity $activity -duty $duty -clock $clock
    }
}
puts "NETS [llength [get_nets *]] $annotated"
set out $::env(LOWPOWER_OUT)
report_activity_annotation > $out/annotation.txt

# POWER
report_power -digits 6 > $out/power.txt
set cells [get_cells *]
report_power -instances $cells -digits 9 > $out/instances.txt
puts "CELLS [llength $cells]"
