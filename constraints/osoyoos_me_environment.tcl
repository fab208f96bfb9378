# Osoyoos-ME drive, load and derates, shared by every mode

# Ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [get_ports *]

# On-chip variation
set_timing_derate -cell_delay -net_delay -early 0.95
set_timing_derate -cell_delay -net_delay -late 1.05

# SRAM arcs
# The fakeram7_64x256 view is characterized at TT only. Its arcs are scaled by the
# slowdown that the kit's own flops show at the corner being timed, about 1.4 at SS.
# The flow names the corner in TIMING_ROLE, sign-off in SIGNOFF_ROLE.
if {[info exists ::env(SIGNOFF_ROLE)]} {
    set sram_role $::env(SIGNOFF_ROLE)
} else {
    set sram_role $::env(TIMING_ROLE)
}
switch -- $sram_role {
    slow { set sram_derate {0.9 1.4} }
    typical { set sram_derate {0.9 1.1} }
    fast { set sram_derate {0.85 1.1} }
    default { error "no SRAM derate for the corner role '$sram_role'" }
}
set sram_cells [get_lib_cells -quiet */fakeram7_64x256]
if {![llength $sram_cells]} {
    error "the fakeram7_64x256 Liberty view is not loaded"
}
set_timing_derate -cell_delay -early [lindex $sram_derate 0] $sram_cells
set_timing_derate -cell_delay -late [lindex $sram_derate 1] $sram_cells
