# Osoyoos-ME repair and detailed placement
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]
read_db $build/4_place.odb
source flow/views.tcl
source $::env(SDC_FUNC)
set_dont_use $::env(DONT_USE)

# Electrical and setup repair
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization 75
puts "repair: setup worst slack [sta::format_time [sta::worst_slack_cmd max] 1] ps"

# Detailed placement
# Buffers of the pins above the north SRAMs lie some 25 um from the nearest free row,
# beyond the default reach of the legalizer.
detailed_placement -max_displacement {1000 200}
optimize_mirroring

# Legalization moves cells by up to a few microns, so a second, incremental round
# follows.
estimate_parasitics -placement
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_utilization 75
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

write_db $build/5_repair.odb
