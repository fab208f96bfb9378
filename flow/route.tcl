# Osoyoos-ME global route, repair, fill and detailed route
set build $::env(BUILD_DIR)
read_db $build/5_cts.odb

source flow/corners.tcl

# Constraints, with the tree built
# The SRAM early derate is lowered to the fast corner's 0.85 so that one SDC serves
# both corners without optimism at FF.
set ::clock_tree_built 1
source $::env(SDC_FUNC)
set_timing_derate -cell_delay -early 0.85 [get_lib_cells */$::env(SRAM)]
set_dont_use $::env(DONT_USE)

set ::figure_prefix route
source flow/timing_figures.tcl

# Layer adjustments
# M2 and M3 are derated hardest because the rails, pin access and the dense SAD lanes
# crowd them.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.20

# Global route
pin_access
global_route -congestion_iterations 30 -congestion_report_file $build/6_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners "after global route"

# Repair on global-route parasitics
# Extracted slews came out up to 1.36 times the global-route estimate at FF on long
# buffered nets (runs/slew.rst), so slew and capacitance are repaired to 73% of the
# limit. The scan_en case is lifted while repairing, or its buffer tree is left as it
# stands.
set electrical_margin 27

proc repair_electrical {margin} {
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin $margin -cap_margin $margin
    set_case_analysis 0 [get_ports scan_en]
}

proc route_incremental {report} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $report
    estimate_parasitics -global_routing
}

repair_electrical $electrical_margin
route_incremental $build/6_1_congestion_design.rpt

repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization 75 -verbose
repair_timing -hold -hold_margin 10 -max_utilization 75 -verbose
route_incremental $build/6_1_congestion_timing.rpt

# Second electrical pass
# Legalizing the repair's buffers moves cells, and the incremental route then reroutes
# their nets. On the third routed design that took one decoded select from 276 ps to
# 316 ps at SS (330 ps at FF) right after the repair had passed it, and timing repair
# moves cells again. The limits are therefore repaired once more on the final global
# route, and setup again where that cost slack.
repair_electrical $electrical_margin
route_incremental $build/6_1_congestion_electrical.rpt
if {[sta::worst_slack_cmd max] < 0} {
    repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization 75 -verbose
    route_incremental $build/6_1_congestion_final.rpt
}

report_corners "after repair"
report_clock clk {fill_* instr_* result_* scan_in* scan_out*}
report_clock cfg_clk {csr_*}

# Electrical margin left for extraction
foreach corner {slow fast} {
    set near 0
    foreach check {max_slew max_capacitance} {
        set listing $build/6_1_$corner.$check.rpt
        report_check_types -$check -scenes $corner -max_count 1000 -no_line_splits > $listing
        set file [open $listing]
        foreach line [split [read $file] "\n"] {
            if {[regexp {^\S+\s+([-0-9.e]+)\s+([-0-9.e]+)\s} $line -> limit value]
                    && $value > (1.0 - $electrical_margin / 100.0) * $limit} {
                incr near
            }
        }
        close $file
    }
    puts "route: $near pins over [expr {100 - $electrical_margin}]% of a slew or capacitance limit at $corner"
}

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
