# Osoyoos-ME 1.3 GHz grade, clock domain crossings and asynchronous inputs, in ps

# Bound on every crossing
# Data and resets must settle at their first register within one period of clk, the
# faster clock, so a crossing adds at most one cycle of the destination to the latencies
# that the interface states. Clock latency is left out because the trees are unrelated.
set crossing_bound 769.2

# Synchronizer first stages
# Each first stage takes a signal of the other clock or a reset pin (rst_n, cfg_rst_n),
# so this also bounds the asynchronous inputs. Hold is cut because the second stage
# takes an early change as it takes a late one.
set first_stages [strict_pins *sync_stage1_reg/D]
set_max_delay -ignore_clock_latency $crossing_bound -to $first_stages
set_false_path -hold -to $first_stages

# Snapshot copies into cfg_clk
# The counters' holding registers stay still from the request until the synchronized
# answer enables the copy, so their paths need a bound but no hold check.
set snapshot_copies [strict_pins {u_regs.copy_*_reg/D u_regs.core_reset_seen_reg/D}]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to $snapshot_copies
set_false_path -hold -from [get_clocks clk] -to $snapshot_copies
