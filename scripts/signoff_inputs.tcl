proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

proc readable {path} {
    if {![file readable $path]} {
        error "no file $path"
    }
    return $path
}

proc emit {channel args} {
    puts $channel [join $args \t]
}

# Times in ps: property values come in the command units set below, a path end's own methods in seconds.
proc in_ps {value} {
    format %.4f [expr {$value * 1e3}]
}

proc si_ps {value} {
    format %.4f [expr {$value * 1e12}]
}

# SIGN-OFF INPUTS
# The run's libraries, database and parasitics, and the constraints as its timer held them, written in ns
# and fF. The parasitics are read again behind the constraints, as the run did, because a net's reduced model
# is kept from the first arrival that the constraints ask for.
proc read_signoff_inputs {libs odb spef sdc} {
    foreach lib $libs {
        read_liberty [readable $lib]
    }
    read_db [readable $odb]
    read_spef [readable $spef]
    set_cmd_units -time ns -capacitance fF -resistance kohm
    read_sdc [readable $sdc]
    read_spef $spef
}
