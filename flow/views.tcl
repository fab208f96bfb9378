# Timing views at SS and wire parasitics, shared by the stages that time
foreach lib [concat $::env(LIBS_SLOW) $::env(SRAM_LIB)] {
    read_liberty $lib
}
source $::env(SET_RC_TCL)
set_routing_layers -signal M2-M7 -clock M4-M7

# The platform leaves M8 and M9 without resistance, which stops the power analysis.
# These are the extraction rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Clock wires mostly run on M5, well below the platform's average for clocks.
set_wire_rc -clock -layer M5
