# The RTL files of a level, as its design description lists them.
package require json
set channel [open [lindex $argv 0] r]
set design [json::json2dict [read $channel]]
close $channel
puts [join [dict get $design files]]
