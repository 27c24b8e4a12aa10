# Metal-only ECO on a level's final database: spares are joined to the logic by a patch file, every cell keeps
# its place, and only the nets that the patch touches are routed again. The slow corner's session edits, routes
# and writes the database; the fast corner's session reads it back for hold.
set eco_corner $::env(FLOW_ECO_CORNER)
set flow_corners [list $eco_corner]
source flow/lib/setup.tcl
source flow/lib/spares.tcl
set eco_patch $::env(FLOW_ECO_PATCH)
set eco_edit [expr {$eco_corner eq [lindex $design_corners 0]}]

if {!$eco_edit} {
    flow_read_stage 6_final
    set clock_tree_built 1
    flow_constraints
    extract_parasitics -for_timing -ext_model_file $kit_rcx_rules
    flow_report 6_final
    exit
}

read_db $::env(FLOW_ECO_BASE)
set block [ord::get_db_block]
set clock_tree_built 1
flow_constraints
set_routing_layers -signal $design_min_layer-$design_max_layer -clock $design_min_clock_layer-$design_max_layer

# PLACES BEFORE
proc eco_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $places
}
set places_before [eco_places]

# PATCH
# Lines: "use SPARE as NET", "disconnect INST/PIN", "connect NET INST/PIN"; # starts a comment.
proc eco_iterm {path} {
    set split [string last / $path]
    set inst [[ord::get_db_block] findInst [string range $path 0 [expr {$split - 1}]]]
    if {$split < 1 || $inst eq "NULL"} {
        error "metal_eco: no instance for $path"
    }
    set iterm [$inst findITerm [string range $path [expr {$split + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getSigType] ni {SIGNAL CLOCK}} {
        error "metal_eco: no signal pin $path"
    }
    return $iterm
}

# A touched net is held no longer while the patch and the router work on it; the spares' tie nets are held.
proc eco_touch {net} {
    if {$net eq "NULL"} {
        return
    }
    dict set ::eco_nets [$net getName] $net
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend ::eco_held $net
    }
}

proc eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getName]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [$bterm getName]
        }
    }
    return ""
}

set eco_nets [dict create]
set eco_spares {}
set eco_insts {}
set eco_held {}
global_route -start_incremental

set channel [open $eco_patch r]
set number 0
foreach line [split [read $channel] \n] {
    incr number
    set line [string trim [regsub {#.*} $line {}]]
    if {$line eq ""} {
        continue
    }
    if {[regexp {^use (\S+) as (\S+)$} $line -> spare net_name]} {
        set inst [$block findInst $spare]
        if {$inst eq "NULL" || ![string match spare_* $spare] || ![$inst isDoNotTouch]} {
            error "metal_eco: $eco_patch:$number: $spare is not a spare cell"
        }
        $inst setDoNotTouch 0
        lappend eco_spares $inst
        set outputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend outputs $iterm
            }
        }
        if {[llength $outputs] != 1} {
            error "metal_eco: $eco_patch:$number: $spare has [llength $outputs] outputs"
        }
        set output [lindex $outputs 0]
        set old [$output getNet]
        if {$old ne "NULL" && [llength [$old getITerms]] + [llength [$old getBTerms]] > 1} {
            error "metal_eco: $eco_patch:$number: $spare already drives [$old getName]"
        }
        eco_touch $old
        $output disconnect
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $net_name]
        } elseif {[eco_driver $net] ne ""} {
            error "metal_eco: $eco_patch:$number: $net_name is already driven by [eco_driver $net]"
        }
        eco_touch $net
        $output connect $net
    } elseif {[regexp {^disconnect (\S+)$} $line -> path]} {
        set iterm [eco_iterm $path]
        if {[$iterm getNet] eq "NULL"} {
            error "metal_eco: $eco_patch:$number: $path is not connected"
        }
        eco_touch [$iterm getNet]
        $iterm disconnect
        lappend eco_insts [$iterm getInst]
    } elseif {[regexp {^connect (\S+) (\S+)$} $line -> net_name path]} {
        set iterm [eco_iterm $path]
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            error "metal_eco: $eco_patch:$number: no net $net_name"
        }
        if {[$iterm getNet] ne "NULL"} {
            error "metal_eco: $eco_patch:$number: $path is still on [[$iterm getNet] getName]"
        }
        if {[$iterm isOutputSignal] && [eco_driver $net] ne ""} {
            error "metal_eco: $eco_patch:$number: $net_name is already driven by [eco_driver $net]"
        }
        eco_touch $net
        $iterm connect $net
    } else {
        error "metal_eco: $eco_patch:$number: cannot read \"$line\""
    }
}
close $channel

# Every input of a touched cell must end on a net, and every touched net must keep a driver.
foreach inst [lsort -unique [concat $eco_spares $eco_insts]] {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            error "metal_eco: [$inst getName]/[[$iterm getMTerm] getName] is left open"
        }
    }
}
dict for {name net} $eco_nets {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 0 && [eco_driver $net] eq ""} {
        error "metal_eco: net $name has no driver"
    }
}

# ROUTE THE TOUCHED NETS
# Their old wires go, so the router lays each one afresh from its pins.
set rerouted {}
set emptied {}
dict for {name net} $eco_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
        lappend emptied $net
        odb::dbNet_destroy $net
        continue
    }
    lappend rerouted $name
}
# The touched nets are routed on M2 to M4 alone, so that the masks above them change only where an old wire is
# taken away. Given the whole stack, the router took M5 and M6 for them and moved a neighbour's wire on M3 to M5
# to make way.
set eco_top_layer M4
set_routing_layers -signal $design_min_layer-$eco_top_layer -clock $design_min_clock_layer-$design_max_layer
global_route -end_incremental
set drc_report $build/reports/6_metal_eco.drc.rpt
detailed_route -output_drc $drc_report
set violations 0
if {[file exists $drc_report]} {
    set channel [open $drc_report r]
    set violations [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
}
foreach inst $eco_spares {
    $inst setDoNotTouch 1
}
foreach net $eco_held {
    if {$net ni $emptied} {
        $net setDoNotTouch 1
    }
}

# FILL AND SUPPLIES
# The base is filled already, so the filler finds no gap; any cell added, removed or moved stops the stage.
set fill_cells {}
foreach vt $design_vts {
    lappend fill_cells {*}[lmap cell $kit_fill_cells { kit_cell $cell $vt }]
}
filler_placement $fill_cells
global_connect
check_placement
check_supplies
set places_after [eco_places]
set moved {}
dict for {name place} $places_after {
    if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
        lappend moved $name
    }
}
foreach name [dict keys $places_before] {
    if {![dict exists $places_after $name]} {
        lappend moved $name
    }
}
if {[llength $moved]} {
    error "metal_eco: [llength $moved] cells added, removed or moved: [lrange $moved 0 9]"
}

# RESULT
# The database is written ahead of extraction, which drops the router's patches.
flow_save 6_final
write_def $build/6_final.def
write_verilog $build/6_final.v
spare_report $build/reports/spares.rpt
set channel [open $build/reports/6_metal_eco.nets w]
puts $channel [join [lsort $rerouted] \n]
close $channel
puts "metal_eco: [llength $eco_spares] spares used, [llength $rerouted] nets routed again, $violations violations"

extract_parasitics -for_timing -ext_model_file $kit_rcx_rules
flow_report 6_metal_eco [dict create spares_used [llength $eco_spares] nets_rerouted [llength $rerouted] \
    route_violations $violations]
if {$violations} {
    error "metal_eco: the router left $violations violations"
}
