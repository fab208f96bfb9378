include = ["signoff/osoyoos_me.limits.toml", "signoff/osoyoos_me.power.toml",
    "signoff/osoyoos_me_clamp.faults.toml"]
design = "eco/clamp_flags/design.json"
patience = 3

# Release 1.1 is release 1.0 with the clamp flags, patched into its routed database. The
# RTL, bench and model are the patched copy's, and the netlist is the copy's synthesis.
[files]
synth = "build/clamp_flags/1_synth.v"
odb = "build/clamp_flags/6_final.odb"
gds = "build/clamp_flags/6_final.gds"

[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    # new sinks of the clk tree: the eight flag registers, two for each result queue entry
    "u_result_queue.clamped[0][0]_reg", "u_result_queue.clamped[0][1]_reg",
    "u_result_queue.clamped[1][0]_reg", "u_result_queue.clamped[1][1]_reg",
    "u_result_queue.clamped[2][0]_reg", "u_result_queue.clamped[2][1]_reg",
    "u_result_queue.clamped[3][0]_reg", "u_result_queue.clamped[3][1]_reg",
    # new sinks of the clk tree: result bits 44 and 45, which were tied to 0
    "u_result_queue.result_data[44]_reg", "u_result_queue.result_data[45]_reg",
    # removed: the read data logic of ID bits 0 and 1 for the old value, which nothing reads
    "_64643_", "_64646_", "_64647_", "_64648_", "_64649_", "_64653_", "_64655_", "_64656_"]
reason = "release 1.0 is placed and timed in the texture unit, so the clamp flags are patched into its routed database; the patch adds the flag registers to the clock tree and removes the dead logic of the old ID bits"

# Size of the change
# The bounds come from the gate count of the RTL change in the plan (Release 1.1 change),
# not from a run.
# Ten registers and at most 72 gates, with a fifth added for mapping
[[goal]]
figure = "cells_added"
max = 100

# The old read logic of ID bits 0 and 1, at most five cells a bit
[[goal]]
figure = "cells_removed"
max = 10

# The patch places new cells only, with every base cell locked, and resizes nothing. Only
# the release's timing ECO could move or resize a base cell, and it has to be explained.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# At most four pins on each added or removed cell, each on a net of its own
[[goal]]
figure = "nets_rerouted"
max = 440

# Modes
[[mode]]
name = "func"
sdc = ["constraints/osoyoos_me_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/osoyoos_me_shift.sdc"]

# Window SRAMs
[[macro]]
name = "fakeram7_64x256"
model = ["build/clamp_flags/src/rtl/sram/fakeram7_64x256.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and stitched by location during placement, so the synthesized netlist has plain flops and scan_out tied low"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each through a two-flop synchronizer of its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cfg_enable_reg", "u_regs.cfg_clear_reg", "u_regs.snap_req_reg"]
reason = "CONTROL.enable is a level, CONTROL.clear lasts one cfg_clk cycle (more than four of clk), and the snapshot request is a level that toggles once a handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_counters.snap_ack_reg", "u_rst_sync.sync_stage3_reg"]
reason = "the snapshot answer is a level that follows the request, and the synchronized core reset is a level that STATUS.core_reset_seen records"

[[crossing]]
scheme = "qualified"
from = ["u_counters.snap_blocks*", "u_counters.snap_busy*", "u_counters.snap_beats*",
    "u_counters.snap_stalls*", "u_counters.snap_step_gap*", "u_counters.snap_buffer_state*",
    "u_counters.snap_reset_mark_reg"]
reason = "the holding registers change only while the register port waits for an answer, and the copy is enabled by the synchronized answer"

# Unused port bits
[[allow]]
what = "constant_output"
names = ["result_data[46]", "result_data[47]"]
reason = "reserved result bits, defined as 0"

[[allow]]
what = "unread_input"
names = ["csr_addr[0]", "csr_addr[1]"]
reason = "registers are 32-bit words, so the two low address bits are ignored"

[[allow]]
what = "unread_input"
names = ["csr_wdata[2]", "csr_wdata[3]", "csr_wdata[5]", "csr_wdata[6]", "csr_wdata[7]", "csr_wdata[8]", "csr_wdata[9]", "csr_wdata[10]", "csr_wdata[11]", "csr_wdata[12]", "csr_wdata[13]", "csr_wdata[14]", "csr_wdata[15]", "csr_wdata[16]", "csr_wdata[17]", "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"]
reason = "CONTROL uses bits 0 and 1 and STATUS bit 4 of a write, and no other register is writable"

[[allow]]
what = "unread_input"
names = ["instr_data[25]", "instr_data[26]", "instr_data[27]", "instr_data[28]", "instr_data[29]", "instr_data[30]", "instr_data[31]", "instr_data[32]", "instr_data[33]", "instr_data[34]", "instr_data[35]", "instr_data[36]", "instr_data[37]", "instr_data[38]", "instr_data[39]", "instr_data[40]", "instr_data[41]", "instr_data[42]", "instr_data[43]", "instr_data[44]", "instr_data[45]", "instr_data[46]", "instr_data[47]"]
reason = "reserved instruction bits, which the texture cache sends as 0 and the block ignores"

# Hand-off views of release 1.1
# make clamp-views writes them from build/clamp_flags/6_final.odb, and make
# clamp-views-commit copies the small ones to eco/clamp_flags/views/. The GDS, netlist and
# SPEF are built only.
[[rebuilt]]
committed = "eco/clamp_flags/views/osoyoos_me.lef"
built = "build/clamp_flags/views/osoyoos_me.lef"

[[rebuilt]]
committed = "eco/clamp_flags/views/osoyoos_me_slow.lib"
built = "build/clamp_flags/views/osoyoos_me_slow.lib"

[[rebuilt]]
committed = "eco/clamp_flags/views/osoyoos_me_fast.lib"
built = "build/clamp_flags/views/osoyoos_me_fast.lib"

[[rebuilt]]
committed = "eco/clamp_flags/views/osoyoos_me_func.sdc"
built = "build/clamp_flags/views/osoyoos_me_func.sdc"

[[rebuilt]]
committed = "eco/clamp_flags/views/osoyoos_me_shift.sdc"
built = "build/clamp_flags/views/osoyoos_me_shift.sdc"

[[rebuilt]]
committed = "eco/clamp_flags/views/osoyoos_me.pins"
built = "build/clamp_flags/views/osoyoos_me.pins"
