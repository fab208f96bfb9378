# Osoyoos-ME release 1.1 patch, timing of its paths on extracted parasitics
set build $::env(BUILD_DIR)
read_db $build/6_final.odb
source flow/corners.tcl
foreach corner {slow fast} {
    read_spef -corner $corner $build/6_eco_route.spef
}
set ::clock_tree_built 1
set mode [expr {[info exists ::env(PATCH_MODE)] ? $::env(PATCH_MODE) : "func"}]
source [dict get [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] $mode]
set_timing_derate -cell_delay -early 0.85 [get_lib_cells */$::env(SRAM)]

# Registers and outputs that the patch added or rewired
set registers [get_cells {u_result_queue.clamped* u_result_queue.result_data[44]_reg
    u_result_queue.result_data[45]_reg u_regs.csr_rdata[0]_reg u_regs.csr_rdata[1]_reg}]
set ends [concat [get_pins -of_objects $registers -filter "direction == input"] \
    [get_ports {result_data[44] result_data[45]}]]
set starts [get_pins -of_objects $registers -filter "direction == output"]

foreach {corner side} {slow max slow min fast max fast min} {
    puts "patch: $mode $corner [expr {$side eq "max" ? "setup" : "hold"}]"
    report_checks -scenes $corner -path_delay $side -to $ends -group_path_count 3 \
        -endpoint_path_count 1 -format end
    report_checks -scenes $corner -path_delay $side -from $starts -group_path_count 3 \
        -endpoint_path_count 1 -format end
    report_checks -scenes $corner -path_delay $side -to $ends -fields {fanout cap slew}
}
