source flow/lib/kit.tcl
source flow/$::env(FLOW_LEVEL)/setup.tcl

# DESIGN
read_lef $kit_tech_lef
foreach lef [concat [kit_cell_lefs $design_vts] [expr {[info exists design_macro_lefs] ? $design_macro_lefs : ""}]] {
    read_lef $lef
}
read_verilog $::env(UPF_NETLIST)
link_design $design_top

# POWER INTENT
set subset $::env(UPF_SUBSET)
read_upf -file $subset

# The reader takes unknown instances and nets without a word, so every name is looked up in the database.
set block [ord::get_db_block]
set passed 0
set failed 0
proc result {ok text} {
    upvar passed passed failed failed
    if {$ok} {
        incr passed
        puts "PASS  $text"
    } else {
        incr failed
        puts "FAIL  $text"
    }
}

set handle [open $subset]
set text [read $handle]
close $handle
set expected_domains [regexp -all -line {^create_power_domain } $text]
set expected_isolations [regexp -all -line {^set_isolation } $text]

set domains [$block getPowerDomains]
result [expr {[llength $domains] == $expected_domains}] "[llength $domains] of $expected_domains domains read"
foreach domain $domains {
    set missing {}
    foreach element [$domain getElements] {
        if {$element ne "." && [$block findInst $element] eq "NULL"} {
            lappend missing $element
        }
    }
    result [expr {$missing eq ""}] "[$domain getName] elements [expr {$missing eq "" ? "found" : "missing: $missing"}]"
}

set isolations [$block getIsolations]
result [expr {[llength $isolations] == $expected_isolations}] \
    "[llength $isolations] of $expected_isolations isolation strategies read"
foreach isolation $isolations {
    set signal [$isolation getIsolationSignal]
    result [expr {[$block findNet $signal] ne "NULL" || [$block findBTerm $signal] ne "NULL"}] \
        "[$isolation getName] signal $signal"
    set cells [lmap master [$isolation getIsolationCells] { $master getName }]
    result [expr {$cells ne ""}] "[$isolation getName] cells $cells"
}

puts "upf-read: $passed passed, $failed failed"
if {$failed} {
    exit 1
}
