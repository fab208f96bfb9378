# Osoyoos-ME 1.3 GHz grade, scan shift mode, in ps and fF
# Release 1.0's shift constraints with the crossings' bound of the grade.
source constraints/osoyoos_me_queries.tcl

# Clocks
create_clock -name clk -period 10000 [strict_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name cfg_clk -period 10000 [strict_ports cfg_clk]
set_clock_uncertainty -setup 120 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Shift on
# The tester holds scan_en high for the whole shift, so every flop takes its scan input
# and every clock gate is open. OpenSTA alone passes no rising edge through an ICG whose
# SE is held at 1 and leaves the gated registers unclocked, so this mode is judged only
# by sign-off, which times them.
set_case_analysis 1 [strict_ports scan_en]

source constraints/osoyoos_me_environment.tcl

# Port budgets against the mean register clock arrival
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set cfg_outside [at_mean_arrival cfg_clk]

# Ports on clk
set clk_inputs [strict_ports \
    {fill_* instr_* result_* scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]} \
    -filter "direction == input"]
set clk_outputs [strict_ports \
    {fill_* instr_* result_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]} \
    -filter "direction == output"]
set_input_delay {*}$clk_outside -max 3000 $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max 3000 $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs

# Ports on cfg_clk
set cfg_inputs [strict_ports {csr_* scan_in[7]} -filter "direction == input"]
set cfg_outputs [strict_ports {csr_* scan_out[7]} -filter "direction == output"]
set_input_delay {*}$cfg_outside -max 3000 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 3000 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

# Reset pins
# rst_n and cfg_rst_n are asynchronous. The zero input delay only gives each a start on
# its own clock, and the crossing bound replaces the setup check it would make.
set_input_delay {*}$clk_outside 0 [strict_ports rst_n]
set_input_delay {*}$cfg_outside 0 [strict_ports cfg_rst_n]

source grade_1300/constraints/osoyoos_me_crossings.tcl
