# ASAP7 KIT
# Plain Tcl only: synthesis and the layout steps both read this file.
set kit_dir [file join $::env(FLOW_HOME) platforms asap7]
set kit_lib_dir [file join $kit_dir lib NLDM]
set kit_tech_lef [file join $kit_dir lef asap7_tech_1x_201209.lef]
set kit_site asap7sc7p5t
set kit_rc_script [file join $kit_dir setRC.tcl]
set kit_rcx_rules [file join $kit_dir rcx_patterns.rules]
set kit_tracks_script [file join $kit_dir openRoad make_tracks.tcl]
set kit_layer_map [file join $kit_dir KLayout asap7.lyt]

# CORNERS
# Each flow corner names the library corner that it reads.
set kit_corner_tag {slow SS typical TT fast FF}

# VT FLAVOURS
set kit_vt_suffix {RVT R LVT L SLVT SL}

proc kit_libs {corner vts} {
    set tag [dict get $::kit_corner_tag $corner]
    set files {}
    foreach vt $vts {
        foreach group {SEQ INVBUF SIMPLE AO OA} {
            set pattern [file join $::kit_lib_dir asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*]
            set found [lsort [glob -nocomplain $pattern]]
            if {$found eq ""} {
                error "kit_libs: no $group library for $vt at $tag"
            }
            # The SIMPLE group has a later release at FF only; every corner takes the 2021 one.
            lappend files [lindex $found 0]
        }
    }
    return $files
}

proc kit_cell_lefs {vts} {
    lmap vt $vts {
        file join $::kit_dir lef asap7sc7p5t_28_[dict get $::kit_vt_suffix $vt]_1x_220121a.lef
    }
}

proc kit_gds {vts} {
    lmap vt $vts {
        file join $::kit_dir gds asap7sc7p5t_28_[dict get $::kit_vt_suffix $vt]_220121a.gds
    }
}

proc kit_cell {name vt} {
    return ${name}_ASAP7_75t_[dict get $::kit_vt_suffix $vt]
}

# CELLS NEVER USED
# Fractional drives are barred as in the kit's own flow. DFFHQx4 has no scan twin, and latches and negative-edge
# flops cannot be swapped for SDFHx1. DFFASRHQN stays allowed for the few flops that must clear asynchronously
# (reset synchronizers, the supply fault flop); the scan swap takes only DFFHQN, so these stay out of the chains.
set kit_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQ* DHL* DLL* SDFL*
}

# Synthesis leaves scan flops and clock gates to the flow and to the RTL.
set kit_synthesis_dont_use {SDFH* ICG*}

# Flops, clock gates and ties come from the first Vt named; the others give logic only.
proc kit_later_vt_sequential {vts} {
    set cells {}
    foreach vt [lrange $vts 1 end] {
        foreach pattern {DFF* SDF* ICG* TIE*} {
            lappend cells [kit_cell $pattern $vt]
        }
    }
    return $cells
}

set kit_fill_cells {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10}
