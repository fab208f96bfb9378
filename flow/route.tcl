# Osoyoos-ME global route, repair, fill and detailed route
set build $::env(BUILD_DIR)
read_db $build/5_cts.odb

# Corners
define_corners slow fast
foreach lib [concat $::env(LIBS_SLOW) $::env(SRAM_LIB)] {
    read_liberty -corner slow $lib
}
foreach lib [concat $::env(LIBS_FAST) $::env(SRAM_LIB)] {
    read_liberty -corner fast $lib
}

# Parasitics estimates
source $::env(SET_RC_TCL)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -clock -layer M5

# Constraints, with the tree built
# The SRAM early derate is lowered to the fast corner's 0.85 so that one SDC serves
# both corners without optimism at FF.
set ::clock_tree_built 1
source $::env(SDC_FUNC)
set_timing_derate -cell_delay -early 0.85 [get_lib_cells */$::env(SRAM)]
set_dont_use $::env(DONT_USE)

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
        puts "route: $stage $corner [join $figures {, }] ps"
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
        puts [format "route: %s %s mean latency %.1f ps, spread %.1f ps (%.1f to %.1f), %d registers on port paths within %.1f ps of the mean" \
            $name $corner [expr {$mean * 1e12}] [expr {($high - $low) * 1e12}] \
            [expr {$low * 1e12}] [expr {$high * 1e12}] $port_count [expr {$port_worst * 1e12}]]
    }
}

# Layers
# Signals stay on M2 to M7, and M8 and M9 carry only the grid. M2 and M3 are derated
# hardest because the rails, pin access and the dense SAD lanes crowd them.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.20

# Global route
pin_access
global_route -congestion_iterations 30 -congestion_report_file $build/6_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners "after global route"

# Repair on global-route parasitics
# The scan_en case is lifted while repairing, or its buffer tree is left as it stands.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/6_1_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization 75 -verbose
repair_timing -hold -hold_margin 10 -max_utilization 75 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/6_1_congestion_timing.rpt

estimate_parasitics -global_routing
report_corners "after repair"
report_clock clk {fill_* instr_* result_* scan_in* scan_out*}
report_clock cfg_clk {csr_*}

# Antennas
# The ASAP7 technology LEF has no antenna rules, so this only confirms that none apply.
check_antennas -report_file $build/6_1_antennas.rpt

write_db $build/6_1_global_route.odb

# Fill and decap before detailed route
# Placed now, their rails are routed around, while decap added after routing can break
# spacing to signal wires. Every Vt gets its own, since a gap takes the implant of its
# neighbours.
set fill_cells {}
foreach vt {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fill_cells
global_connect

# Detailed route
detailed_route -output_drc $build/6_route_drc.rpt -output_maze $build/6_route_maze.log \
    -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $build/6_route_antennas.rpt
if {![design_is_routed]} {
    error "route: unrouted nets remain"
}
set violations 0
if {[file exists $build/6_route_drc.rpt]} {
    set report [open $build/6_route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
}
puts "route: $violations violations after detailed route"

write_db $build/6_route.odb
