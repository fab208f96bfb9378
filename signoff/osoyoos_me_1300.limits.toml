# Osoyoos-ME 1.3 GHz speed grade sign-off limits: the specification's targets with the
# core clock at 1.3 GHz and everything else as the 1.188 GHz part has it.
# The port budgets stay in picoseconds, since the texture cache's side of each
# north path does not shrink with the sampler's clock. Paths, modes' SDC files,
# macros and exceptions belong in signoff/osoyoos_me_1300.toml, which includes
# this file.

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

# Clocks. 1.3 GHz is 769.23 ps, held here as 769.2 ps.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.7692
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

# The same outline as the 1.188 GHz part, 181.764 x 130.68 um (1.39:1, long edge
# north), so that the texture unit takes either part in the same place.
[[goal]]
figure = "die_area_um2"
max = 23753
