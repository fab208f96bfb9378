include = ["signoff/osoyoos_me.limits.toml", "signoff/osoyoos_me.power.toml",
    "signoff/osoyoos_me_leakage.faults.toml"]
design = "eco/clamp_flags/design.json"
patience = 3

# Release 1.2 is release 1.1 with LVT cells swapped to their RVT twins on its routed
# database. The function doesn't change, so the RTL, bench and netlist are release 1.1's.
[files]
synth = "build/clamp_flags/1_synth.v"
odb = "build/leakage_recovery/6_final.odb"
gds = "build/leakage_recovery/6_final.gds"

[frozen]
start = "build/clamp_flags/6_final.odb"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "release 1.1 is placed and timed in the texture unit, so the leakage recovery changes masters only, each to its RVT twin of the same footprint and pins, and no wire"

# Size of the change
# A master swap adds, removes and moves nothing, and touches no wire.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

# At most the 48,384 candidates of the plan (Release 1.2 change)
[[goal]]
figure = "cells_resized"
max = 48384

# No worse than release 1.1 as signed off
[[goal]]
figure = "setup_slack_ns"
min = 0.005564

[[goal]]
figure = "hold_slack_ns"
min = 0.005148

# Release 1.1's 56.78 mW less half of the TT leakage that the plan's cells with room hold
[[goal]]
figure = "power_mw"
max = 56.75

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

# Hand-off views of release 1.2
# make leakage-views writes them from build/leakage_recovery/6_final.odb, and make
# leakage-views-commit copies the small ones to eco/leakage_recovery/views/.
[[rebuilt]]
committed = "eco/leakage_recovery/views/osoyoos_me.lef"
built = "build/leakage_recovery/views/osoyoos_me.lef"

[[rebuilt]]
committed = "eco/leakage_recovery/views/osoyoos_me_slow.lib"
built = "build/leakage_recovery/views/osoyoos_me_slow.lib"

[[rebuilt]]
committed = "eco/leakage_recovery/views/osoyoos_me_fast.lib"
built = "build/leakage_recovery/views/osoyoos_me_fast.lib"

[[rebuilt]]
committed = "eco/leakage_recovery/views/osoyoos_me_func.sdc"
built = "build/leakage_recovery/views/osoyoos_me_func.sdc"

[[rebuilt]]
committed = "eco/leakage_recovery/views/osoyoos_me_shift.sdc"
built = "build/leakage_recovery/views/osoyoos_me_shift.sdc"

[[rebuilt]]
committed = "eco/leakage_recovery/views/osoyoos_me.pins"
built = "build/leakage_recovery/views/osoyoos_me.pins"
