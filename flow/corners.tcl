# Osoyoos-ME timing corners and wire estimates, shared by the back-end stages

# Corners
define_corners slow fast
foreach lib [concat $::env(LIBS_SLOW) $::env(SRAM_LIB)] {
    read_liberty -corner slow $lib
}
foreach lib [concat $::env(LIBS_FAST) $::env(SRAM_LIB)] {
    read_liberty -corner fast $lib
}

# Parasitics estimates
# The platform gives M8 and M9 no resistance, which stops the power analysis, so they
# take the extraction rules' figures. Clock wires are estimated on M5, where the trees
# are routed, instead of the platform's average layer.
source $::env(SET_RC_TCL)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5
