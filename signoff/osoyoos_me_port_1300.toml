include = ["signoff/osoyoos_me_1300.limits.toml", "signoff/osoyoos_me_1300.power.toml",
    "signoff/osoyoos_me_port_1300.faults.toml"]
design = "eco/register_port/design_1300.json"
patience = 3

# Release 2.1 is release 2.0, the 1.3 GHz grade, with the register-port mend patched into
# its routed database. The RTL, bench and model are the mended copy's, with the bench's
# clock at the grade's period, and the netlist is the copy's synthesis at the grade's
# settings.
[files]
synth = "build/register_port/1300/1_synth.v"
odb = "build/register_port/1300/6_final.odb"
gds = "build/register_port/1300/6_final.gds"

[frozen]
start = "build/grade_1300/recovery/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    # removed: the core reset's level synchronizer in the register port, also two sinks of
    # the cfg_clk tree, and the buffer on its input
    "u_regs.u_core_rst_sync.q_reg", "u_regs.u_core_rst_sync.sync_stage1_reg", "_43391_",
    # removed: the old next-state logic of core_reset_seen
    "_66218_", "_66219_", "_66220_", "_66221_"]
reason = "release 2.0 is placed and timed in the texture unit, so the register-port mend is patched into its routed database; the patch removes the level synchronizer of the core reset from the cfg_clk tree and replaces two register inputs"

# Size of the change
# The bounds come from the gate count of the RTL change in the plan (Register-port
# change), not from a run. Two register inputs change, each a cone of at most six gates.
[[goal]]
figure = "cells_added"
max = 12

# The two registers of the level synchronizer, a buffer on each input, and the two old
# cones
[[goal]]
figure = "cells_removed"
max = 16

# The patch places new cells only, with every base cell locked, and resizes nothing.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# At most four pins on each added or removed cell, each on a net of its own
[[goal]]
figure = "nets_rerouted"
max = 112

# Modes
[[mode]]
name = "func"
sdc = ["grade_1300/constraints/osoyoos_me_func.sdc"]

[[mode]]
name = "shift"
sdc = ["grade_1300/constraints/osoyoos_me_shift.sdc"]

# Window SRAMs
[[macro]]
name = "fakeram7_64x256"
model = ["build/register_port/src/rtl/sram/fakeram7_64x256.v"]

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
from = ["u_counters.snap_ack_reg"]
reason = "the snapshot answer is a level that moves only after the request has, down at any time and up only outside a core reset"

[[crossing]]
scheme = "qualified"
from = ["u_counters.snap_blocks*", "u_counters.snap_busy*", "u_counters.snap_beats*",
    "u_counters.snap_stalls*", "u_counters.snap_step_gap*", "u_counters.snap_buffer_state*",
    "u_counters.snap_reset_mark_reg"]
reason = "the holding registers load only as the answer rises, while the register port waits for it, and the copy is enabled by the synchronized answer"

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

# Hand-off views of release 2.1
# make port-1300 writes them from build/register_port/1300/6_final.odb, and make
# port-views-commit-1300 copies the small ones to eco/register_port/views_1300/.
[[rebuilt]]
committed = "eco/register_port/views_1300/osoyoos_me.lef"
built = "build/register_port/1300/views/osoyoos_me.lef"

[[rebuilt]]
committed = "eco/register_port/views_1300/osoyoos_me_slow.lib"
built = "build/register_port/1300/views/osoyoos_me_slow.lib"

[[rebuilt]]
committed = "eco/register_port/views_1300/osoyoos_me_fast.lib"
built = "build/register_port/1300/views/osoyoos_me_fast.lib"

[[rebuilt]]
committed = "eco/register_port/views_1300/osoyoos_me_func.sdc"
built = "build/register_port/1300/views/osoyoos_me_func.sdc"

[[rebuilt]]
committed = "eco/register_port/views_1300/osoyoos_me_shift.sdc"
built = "build/register_port/1300/views/osoyoos_me_shift.sdc"

[[rebuilt]]
committed = "eco/register_port/views_1300/osoyoos_me.pins"
built = "build/register_port/1300/views/osoyoos_me.pins"
