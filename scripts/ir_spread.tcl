# Static drop of one supply of the top with each tile's load spread along its own M6 pins.
# The sign-off run draws a hardened block's whole current at one node in the middle of each of its pin shapes, so
# the block's own pin metal carries the block's current sideways; here that metal is taken as ideal, which spreads
# the load along the pins the way the tile's cells draw it. Environment: IR_NET, IR_DEF, IR_LEFS, IR_POWER (the
# sign-off power/instances.tsv of the top), IR_TILE_MW (one tile's power from its own run), IR_SOURCES (the
# generated power_sources.toml), IR_OUT.

foreach lef $::env(IR_LEFS) {
    read_lef $lef
}
read_def $::env(IR_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net_name $::env(IR_NET)
set net [$block findNet $net_name]
if {$net eq "NULL"} {
    puts "IR-SPREAD ERROR no net $net_name"
    exit 1
}

# SHEET RESISTANCE
# Ohms a square for wires and a cut for vias, as the sign-off drop uses them; M8 and M9, which the kit leaves
# without a value, take M7's. M6 is the tiles' pin metal at the top.
set ohms {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8 M6 0.0001
          V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 V9 6.3}
dict for {layer value} $ohms {
    [$tech findLayer $layer] setResistance $value
}
foreach other [$block getNets] {
    switch [$other getSigType] {
        POWER { set_pdnsim_net_voltage -net [$other getName] -voltage 0.7 }
        GROUND { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
    }
}

# LOADS
set power_file [open $::env(IR_POWER)]
gets $power_file
set loads 0
while {[gets $power_file line] >= 0} {
    lassign [split $line \t] name cell internal switching leakage total
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    psm::set_inst_power $inst [sta::cmd_scene] $total
    incr loads
}
close $power_file
set tiles 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sdm_tile"} {
        psm::set_inst_power $inst [sta::cmd_scene] [expr {$::env(IR_TILE_MW) / 1000.0}]
        incr tiles
    }
}
if {$tiles != 8} {
    puts "IR-SPREAD ERROR found $tiles tiles, not 8"
    exit 1
}

# SOURCES
# The feed points of the bump map, each a 1.6 um square on its M9 strap.
set sources_file [open $::env(IR_SOURCES)]
set text [read $sources_file]
close $sources_file
if {![regexp "sources\\.$net_name = \\\[(.*?)\\n\\\]" $text -> body]} {
    puts "IR-SPREAD ERROR no sources for $net_name"
    exit 1
}
set dbu [$block getDbUnitsPerMicron]
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $pin
    }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} {
    set port [odb::dbBTerm_create $net ir_source]
}
set pin [odb::dbBPin_create $port]
set points 0
foreach {- layer x y} [regexp -all -inline {\["(M\d)", ([0-9.]+), ([0-9.]+)\]} $body] {
    set half [expr {round(0.8 * $dbu)}]
    set cx [expr {round($x * $dbu)}]
    set cy [expr {round($y * $dbu)}]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$cx - $half}] [expr {$cy - $half}] \
        [expr {$cx + $half}] [expr {$cy + $half}]
    incr points
}
$pin setPlacementStatus FIRM
puts "IR-SPREAD $net_name: $loads top loads, $tiles tiles at $::env(IR_TILE_MW) mW, $points feed points"

analyze_power_grid -net $net_name -voltage_file $::env(IR_OUT)
