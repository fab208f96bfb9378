# Osoyoos-ME global placement
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]
read_db $build/4_1_scan_swap.odb
source flow/views.tcl
source $::env(SDC_FUNC)
set_dont_use $::env(DONT_USE)

# Port buffers, placed with the rest
# buffer_ports leaves scan_en out, being under case analysis, so it gets its own.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_L -buffer_name scan_en_port_buffer \
    -net_name scan_en_buffered

global_placement -timing_driven -density 0.65 -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

write_db $build/4_2_global_place.odb
