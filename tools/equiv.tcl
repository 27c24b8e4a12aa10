lassign $argv level build netlist sources threads
set ::env(FLOW_BUILD) $build
source flow/lib/kit.tcl
source flow/$level/setup.tcl

# The checker refuses paths through links and inputs in its own folder, so it runs in the real build folder
# with its inputs one folder below.
set work [file join [file normalize $build] equiv]
set inputs [file join $work in]
file delete -force $work
file mkdir $inputs

# REFERENCE
# Scan outputs are taken off both sides: the RTL ties them low, the layout drives them from the chains.
set options [list --top $design_top --remove-port $design_scan_out --threads $threads]
# The RTL instantiates kit cells (the clock gates), which the reference takes from the libraries.
foreach library [kit_libs slow $design_vts] {
    lappend options --lib $library
}
foreach box [expr {[info exists ::env(SYNTH_BLACKBOX)] ? $::env(SYNTH_BLACKBOX) : ""}] {
    lappend options --blackbox $box
}
foreach parameter [expr {[info exists ::env(SYNTH_PARAMETERS)] ? $::env(SYNTH_PARAMETERS) : ""}] {
    lappend options -G $parameter
}
exec gatesyn ref {*}$options -o $inputs/ref.v --findings $inputs/ref.findings \
    {*}[lmap file $sources { file normalize $file }] >@ stdout 2>@ stderr

# CANDIDATE
set channel [open $netlist r]
set text [read $channel]
close $channel
regsub "(\\moutput\\s+(\\\[\[0-9:\]+\\\]\\s*)?)($design_scan_out\\s*;)" $text {wire \2\3} text
regsub "(module\\s+$design_top\\s*\\(\[^)\]*?),\\s*$design_scan_out\\M" $text {\1} text
regsub "(module\\s+$design_top\\s*\\(\\s*)$design_scan_out\\s*,\\s*" $text {\1} text
set channel [open $inputs/net.v w]
puts -nonewline $channel $text
close $channel
file copy [file join [file normalize $build] synth_stages] $inputs/stages

# JOB
set libraries [lmap file [kit_libs slow $design_vts] { format '%s' $file }]
set clocks [lmap clock $design_clocks { format '%s' $clock }]
set boxes [expr {[file exists $inputs/ref.v.boxes] ? ", 'in/ref.v.boxes'" : ""}]
set channel [open $work/job.yaml w]
puts $channel "input_paths:"
puts $channel "  - \['in/ref.v'$boxes\]"
puts $channel "  - \['in/net.v'$boxes\]"
puts $channel "verilog_design1_top: '$design_top'"
puts $channel "verilog_design2_top: '$design_top'"
puts $channel "liberty_files: \[[join $libraries {, }]\]"
puts $channel "mode: replace"
puts $channel "golden_x: free"
puts $channel "coarse_cells: true"
puts $channel "clock: \[[join $clocks {, }]\]"
puts $channel "hints: \['in/stages'\]"
puts $channel "constants: {$design_scan_enable: 0}"
# With several clocks the control rule stops at the crossings, which the sign-off crossings check covers instead.
if {[llength $design_clocks] > 1} {
    puts $channel "control_rule: off"
}
puts $channel "budget_wall_s: 1800"
puts $channel "threads: $threads"
puts $channel "report_json: 'report.json'"
puts $channel "log_file: 'equiv.log'"
close $channel

cd $work
if {[catch {exec eqcheck --config job.yaml >@ stdout 2>@ stderr} message options]} {
    puts stderr "equivalence: not proved ($message)"
    exit 1
}
puts "equivalence: proved"
