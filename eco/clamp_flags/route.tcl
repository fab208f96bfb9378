# Osoyoos-ME release 1.1 patch, detailed route of the changed nets
set build $::env(BUILD_DIR)
read_db $build/1_patch.odb
source flow/corners.tcl

source eco/clamp_flags/detail_route.tcl
reroute_stranded_nets

# The patch has no fallback: a route that stops or leaves violations fails the stage.
proc stop {reason} {
    error "eco: $reason"
}

set drc_report $build/6_route_drc.rpt
route_changed_nets $drc_report stop

# Checks
set violations [route_violations $drc_report]
if {$violations} {
    stop "detailed route left $violations violations"
}
check_antennas -report_file $build/6_route_antennas.rpt
set antennas [ant::antenna_violation_count]
puts "eco: $antennas antenna violations"
if {$antennas} {
    stop "$antennas antenna violations after detailed route"
}

write_db $build/6_route.odb
