# Osoyoos-ME timing of one mode at one corner, in a session of its own as sign-off times it
set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
set out $::env(REPORT_OUT)
read_db $::env(REPORT_DB)

define_corners $corner
set libs [expr {$corner eq "slow" ? $::env(LIBS_SLOW) : $::env(LIBS_FAST)}]
foreach lib [concat $libs $::env(SRAM_LIB)] {
    read_liberty -corner $corner $lib
}
read_spef -corner $corner $::env(SPEF)
set ::clock_tree_built 1
set ::env(TIMING_ROLE) $corner
source [dict get [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] $mode]

# Endpoints near the guard band, both sides
set bound [expr {$::env(GUARD_PS) + 20.0}]
set table [open $out.tsv w]
puts $table "mode\tcorner\tside\tendpoint\tslack_ps"
foreach side {max min} {
    foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
            -slack_max $bound -sort_by_slack] {
        puts $table [format "%s\t%s\t%s\t%s\t%.3f" $mode $corner $side \
            [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
}
close $table

# Worst paths
foreach side {max min} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
    set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "INF"}]
    puts [format "report: %s %s %s worst slack %s ps" $mode $corner \
        [expr {$side eq "max" ? "setup" : "hold"}] $worst]
}
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -format end > $out.rpt
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -format end >> $out.rpt
report_checks -path_delay max -fields {slew cap fanout} >> $out.rpt
report_checks -path_delay min -fields {slew cap fanout} >> $out.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out.rpt
puts [format "report: %s %s %d slew and %d capacitance violations" $mode $corner \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
