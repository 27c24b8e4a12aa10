# OUTLINE
# The core is sized from the synthesized cell area, before the scan swap, at 58%. Its width is held at 178 um,
# so that a die of about 180 um with the top's west and east strips fits four bump columns (200 um), and the
# height follows from the area. Data flows from the west edge to the east edge across that width.
set utilization 0.58
set core_width_target 178.0
set margin 1.08
set row_height 0.27
set site_width 0.054
set cell_area [flow_area [flow_logic_insts]]
set core_area [expr {$cell_area / $utilization}]
set sites [expr {int(round($core_width_target / $site_width))}]
set core_width [expr {$sites * $site_width}]
set rows [expr {int(ceil($core_area / $core_width / $row_height))}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: %.1f um2 of cells, core %.2f x %.2f um in %d rows" $cell_area $core_width $core_height $rows]
initialize_floorplan -site $kit_site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $kit_tracks_script

# PINS
# West edge: the preceding sample, then each own sample beside its decision, top to bottom in bit order.
source flow/lib/pins.tcl
set samples [pins_bus smp]
set decisions [pins_bus dec]
set west [pins_bus smp_valid]
lappend west {*}[lrange $samples 0 6]
for {set symbol 0} {$symbol < 25} {incr symbol} {
    lappend west {*}[lrange $samples [expr {7 * ($symbol + 1)}] [expr {7 * ($symbol + 1) + 6}]]
    lappend west {*}[lrange $decisions [expr {2 * $symbol}] [expr {2 * $symbol + 1}]]
}
pins_edge west {M4 M6} $west

# East edge: LLRs in bit order.
set east [concat [pins_bus llr_valid] [pins_bus llr]]
pins_edge east {M4 M6} $east

# North edge: control, facing the channel with the tile's clock gate, clamps and settings.
set north {}
foreach bus {cfg_track_en cfg_llr_shift rst_n scan_en scan_in clk scan_out sts_toggle sts_version sts_word} {
    lappend north {*}[pins_bus $bus]
}
pins_edge north {M5} $north 0.1 0.9

# Every port must have been placed above.
foreach port [[ord::get_db_block] getBTerms] {
    if {[$port getFirstPinPlacementStatus] eq "NONE"} {
        error "floorplan: port [$port getName] has no pin"
    }
}
