# Osoyoos-ME object queries for the SDC

# OpenSTA only warns when a pattern matches nothing, and the constraint then covers
# nothing. Every pattern given to these must match, or the read stops.
proc strict_ports {patterns args} {
    set found {}
    foreach pattern $patterns {
        set ports [get_ports -quiet {*}$args $pattern]
        if {![llength $ports]} {
            error "no port matches $pattern $args"
        }
        lappend found {*}$ports
    }
    return $found
}

proc strict_pins {patterns} {
    set found {}
    foreach pattern $patterns {
        set pins [get_pins -quiet $pattern]
        if {![llength $pins]} {
            error "no pin matches $pattern"
        }
        lappend found {*}$pins
    }
    return $found
}
