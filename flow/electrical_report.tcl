# Osoyoos-ME slew and capacitance margins at each corner
# Lists every pin within REPORT_MARGIN percent of its limit, with its net, at SS and FF,
# on global-route estimates or on extracted SPEF.
read_db $::env(REPORT_DB)
source flow/corners.tcl
set ::clock_tree_built 1
source $::env(SDC_FUNC)

set parasitics $::env(REPORT_PARASITICS)
if {$parasitics eq "global_route"} {
    estimate_parasitics -global_routing
} else {
    foreach {corner spef} $parasitics {
        read_spef -corner $corner $spef
    }
}

set margin [expr {[info exists ::env(REPORT_MARGIN)] ? $::env(REPORT_MARGIN) : 10.0}]
set out [open $::env(REPORT_FILE) w]
puts $out "# check corner pin net value limit percent_of_limit"
set count 0
foreach corner {slow fast} {
    foreach check {max_slew max_capacitance} {
        set listing $::env(REPORT_FILE).$corner.$check
        report_check_types -$check -scenes $corner -max_count 100000 -no_line_splits > $listing
        set file [open $listing]
        set text [read $file]
        close $file
        set parsed 0
        foreach line [split $text "\n"] {
            if {![regexp {^(\S+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+([-0-9.e]+)} $line -> pin limit value slack]} {
                continue
            }
            incr parsed
            set percent [expr {100.0 * $value / $limit}]
            if {$percent < 100.0 - $margin} {
                continue
            }
            set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
            puts $out [format "%s %s %s %s %.2f %.2f %.1f" $check $corner $pin $net $value $limit $percent]
            incr count
        }
        if {$parsed == 0} {
            error "electrical: no $check lines parsed at $corner"
        }
    }
}
close $out
puts "electrical: $count pins within $margin% of a limit or over it, in $::env(REPORT_FILE)"
