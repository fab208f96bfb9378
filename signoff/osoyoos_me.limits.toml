# Osoyoos-ME sign-off limits, from the specification's targets.
# Paths, modes' SDC files, macros and exceptions follow the implementation
# and belong in signoff/osoyoos_me.toml, which includes this file.

kind = "block"
kit = "asap7"

# Planned size is about 50,000 placed cells. This is the ceiling: twice
# the estimate, since synthesis settings alone move the count by half.
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Each window SRAM is taken at 3 mW for power and static IR drop.
[power]
macro_mw = { fakeram7_64x256 = 3.0 }

# Clocks. 1.188 GHz is 841.75 ps, held here as 841.7 ps.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8417
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.120]

# Port budgets, as outside delays against the mean register clock arrival.
[[timing.port]]
name = ["fill_*", "instr_*", "result_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.340]

[[timing.port]]
name = ["csr_*"]
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

# Scan ports in functional mode, where they carry no traffic but are still timed.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Scan shift at 100 MHz: 30% of the period outside the block, each way.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Drivers and loads at every port, in every mode.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Throughput and step turnaround, from the testbench's FIGURE lines:
# 'FIGURE cycles_per_block N' (sustained workload run) and
# 'FIGURE step_gap N' (longest turnaround that a run saw).
[[goal]]
figure = "bench_cycles_per_block"
max = 72

[[goal]]
figure = "bench_max_step_gap"
max = 15

# Outline at RTL freeze: 181.764 x 130.68 um (1.39:1, long edge north), from the
# synthesized cell area at the specification's 54% starting utilization.
[[goal]]
figure = "die_area_um2"
max = 23753
