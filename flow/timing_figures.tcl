# Timing and clock figures of the back-end stages, printed under $::figure_prefix

proc report_corners {stage} {
    foreach corner {slow fast} {
        set figures {}
        foreach side {max min} {
            set worst [find_timing_paths -scenes $corner -path_delay $side -group_path_count 1 \
                -sort_by_slack]
            set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 0.0}]
            set tns 0.0
            foreach end [find_timing_paths -scenes $corner -path_delay $side -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max 0] {
                set tns [expr {$tns + [get_property $end slack]}]
            }
            lappend figures [format "%s wns %.1f tns %.1f" \
                [expr {$side eq "max" ? "setup" : "hold"}] $wns $tns]
        }
        puts "$::figure_prefix: $stage $corner [join $figures {, }] ps"
    }
}

# Clock figures
# Latency at each register clock pin comes from the helper that the SDC sources, so the
# mean here is the one that the port budgets are referred to.
proc report_clock {clock port_patterns} {
    lassign [::clock_arrival::measure $clock] name pins means
    set port_pins [concat \
        [get_fanout -from [get_ports $port_patterns -filter "direction == input"] -endpoints_only -flat] \
        [get_fanin -to [get_ports $port_patterns -filter "direction == output"] -startpoints_only -flat]]
    set port_registers {}
    foreach pin $port_pins {
        set inst [get_cells -quiet -of_objects $pin]
        if {[llength $inst]} {
            dict set port_registers [get_full_name $inst] 1
        }
    }
    foreach corner [dict keys $means] {
        set mean [dict get $means $corner]
        set low Inf
        set high -Inf
        set port_worst 0.0
        set port_count 0
        dict for {pin times} $pins {
            if {![dict exists $times $corner]} {
                continue
            }
            set time [dict get $times $corner]
            set low [expr {min($low, $time)}]
            set high [expr {max($high, $time)}]
            if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
                incr port_count
                set port_worst [expr {max($port_worst, abs($time - $mean))}]
            }
        }
        puts [format "%s: %s %s mean latency %.1f ps, spread %.1f ps (%.1f to %.1f), %d registers on port paths within %.1f ps of the mean" \
            $::figure_prefix $name $corner [expr {$mean * 1e12}] [expr {($high - $low) * 1e12}] \
            [expr {$low * 1e12}] [expr {$high * 1e12}] $port_count [expr {$port_worst * 1e12}]]
    }
}
