# Osoyoos-ME placed timing at SS
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]
read_db $build/5_repair.odb
source flow/views.tcl

# Constraints
# Warnings while the SDC is read mean a name that matched nothing, so they fail the
# report here instead of leaving a constraint that covers less than it says.
sta::redirect_string_begin
source $::env(SDC_FUNC)
set sdc_output [sta::redirect_string_end]
puts $sdc_output
set failures {}
if {[regexp -line {^(Warning|\[WARNING STA).*$} $sdc_output line]} {
    lappend failures "SDC warning: $line"
}
estimate_parasitics -placement

set out [open $build/5_report.txt w]
proc emit {text} {
    puts $::out $text
    puts $text
}
proc ps {value} {
    format %.1f $value
}

# Setup per clock
emit "clock     wns_ps    tns_ps  failing"
foreach clock {clk cfg_clk} {
    set ends [find_timing_paths -path_group $clock -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0]
    set tns 0.0
    foreach end $ends {
        set tns [expr {$tns + [get_property $end slack]}]
    }
    set worst [find_timing_paths -path_group $clock -path_delay max -group_path_count 1]
    set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 0.0}]
    emit [format "%-8s %7s %9s %8d" $clock [ps $wns] [ps $tns] [llength $ends]]
}

# Worst paths
emit "\nworst 20 setup paths"
emit [format "%8s  %-50s %s" slack_ps startpoint endpoint]
set ranked {}
foreach end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1] {
    lappend ranked [list [get_property $end slack] $end]
}
foreach pair [lrange [lsort -real -index 0 $ranked] 0 19] {
    set end [lindex $pair 1]
    emit [format "%8s  %-50s %s" [ps [lindex $pair 0]] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

# Row pipeline stages
# Worst data arrival at each stage's registers, with ideal clocks. From window read to
# winner (stages 1 to 10) the spread is held to 168 ps, 20% of the period. Stage 11,
# the next read address, is light on purpose and only listed.
set stages {
    1 {u_search.u_aligner.*_reg}
    2 {u_search.u_interp.g_blend*_reg u_search.u_interp.column*_reg}
    3 {u_search.u_interp.pixels*_reg u_search.u_interp.previous*_reg}
    4 {u_search.g_lane*.u_lane.magnitude*_reg u_search.g_lane*.u_lane.negative*_reg
       u_search.u_ref_rows.*_reg}
    5 {u_search.g_lane*.u_lane.row_sum*_reg}
    6 {u_search.g_lane*.u_lane.total*_reg}
    7-9 {u_search.u_argmin.*_reg}
    10 {u_search.u_merge.*_reg}
    11 {u_search.u_sequencer.rd_*_reg}
}
emit "\nstage  arrival_ps  slack_ps  endpoint"
set arrivals {}
foreach {stage patterns} $stages {
    set pins {}
    foreach pattern $patterns {
        lappend pins {*}[get_pins -quiet $pattern/D]
    }
    if {![llength $pins]} {
        emit [format "%-6s %10s %9s  %s" $stage - - "no registers match"]
        continue
    }
    set end [lindex [find_timing_paths -to $pins -path_delay max -group_path_count 1] 0]
    set arrival [get_property [lindex [get_property $end points] end] arrival]
    if {$stage ne "11"} {
        lappend arrivals $arrival
    }
    emit [format "%-6s %10s %9s  %s" $stage [ps $arrival] [ps [get_property $end slack]] \
        [get_full_name [get_property $end endpoint]]]
}
if {[llength $arrivals]} {
    set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    emit "spread over stages 1 to 10: [ps $spread] ps, limit 168 ps"
}

# Unconstrained endpoints
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained [string trim [sta::redirect_string_end]]
if {$unconstrained eq ""} {
    emit "\nunconstrained endpoints: none"
} else {
    emit "\n$unconstrained"
    lappend failures "unconstrained endpoints"
}

# Placement, area and Vt
check_placement -verbose
set block [ord::get_db_block]
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} {
        continue
    }
    incr cells
    if {[string match *_SL $master]} {
        incr slvt
    }
}
sta::redirect_string_begin
report_design_area
set area [string trim [sta::redirect_string_end]]
emit "\nplacement legal\n$area"
emit [format "cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
close $out

if {[llength $failures]} {
    error "report: [join $failures {, }]"
}
