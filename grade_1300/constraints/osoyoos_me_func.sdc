# Osoyoos-ME 1.3 GHz grade, functional mode, in ps and fF
# Release 1.0's functional constraints with clk at 769.2 ps (1.3 GHz) and the crossings'
# bound to match. The north and register port budgets stay in picoseconds.
source constraints/osoyoos_me_queries.tcl

# Clocks
set clk_period 769.2
create_clock -name clk -period $clk_period [strict_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

set cfg_period 4000
create_clock -name cfg_clk -period $cfg_period [strict_ports cfg_clk]
set_clock_uncertainty -setup 120 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan off
# The texture unit holds scan_en low outside test, so the scan muxes and the clock
# gates' test enables are timed on their functional inputs only.
set_case_analysis 0 [strict_ports scan_en]

source constraints/osoyoos_me_environment.tcl

# Port budgets against the mean register clock arrival
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set cfg_outside [at_mean_arrival cfg_clk]

# North ports on clk
set north_inputs [strict_ports {fill_* instr_* result_*} -filter "direction == input"]
set north_outputs [strict_ports {fill_* instr_* result_*} -filter "direction == output"]
set_input_delay {*}$clk_outside -max 380 $north_inputs
set_input_delay {*}$clk_outside -min 0 $north_inputs
set_output_delay {*}$clk_outside -max 340 $north_outputs
set_output_delay {*}$clk_outside -min 0 $north_outputs

# Register port on cfg_clk
set csr_inputs [strict_ports csr_* -filter "direction == input"]
set csr_outputs [strict_ports csr_* -filter "direction == output"]
set_input_delay {*}$cfg_outside -max 1600 $csr_inputs
set_input_delay {*}$cfg_outside -min 0 $csr_inputs
set_output_delay {*}$cfg_outside -max 1600 $csr_outputs
set_output_delay {*}$cfg_outside -min 0 $csr_outputs

# Scan ports at 40% of their chain's clock
# Chains 0 to 6 and scan_en belong to clk, chain 7 to cfg_clk.
set clk_scan_inputs [strict_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_outputs [strict_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_outside -max [expr {0.4 * $clk_period}] $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max [expr {0.4 * $clk_period}] $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0 $clk_scan_outputs

set_input_delay {*}$cfg_outside -max [expr {0.4 * $cfg_period}] [strict_ports {scan_in[7]}]
set_input_delay {*}$cfg_outside -min 0 [strict_ports {scan_in[7]}]
set_output_delay {*}$cfg_outside -max [expr {0.4 * $cfg_period}] [strict_ports {scan_out[7]}]
set_output_delay {*}$cfg_outside -min 0 [strict_ports {scan_out[7]}]

# Reset pins
# rst_n and cfg_rst_n are asynchronous. The zero input delay only gives each a start on
# its own clock, and the crossing bound replaces the setup check it would make.
set_input_delay {*}$clk_outside 0 [strict_ports rst_n]
set_input_delay {*}$cfg_outside 0 [strict_ports cfg_rst_n]

source grade_1300/constraints/osoyoos_me_crossings.tcl
