include = ["signoff/osoyoos_me_1300.limits.toml", "signoff/osoyoos_me_1300.power.toml",
    "signoff/osoyoos_me_1300.faults.toml"]
design = "grade_1300/design.json"
patience = 3

# Release 2.0, the 1.3 GHz speed grade: release 1.1's function, built from synthesis at
# 769.2 ps in the outline, SRAM places and pins of release 1.2. The design file is the
# grade's own, so that the bench, coverage and mutants run on the copy that was built,
# with the bench's clock at the grade's period.
[files]
synth = "build/grade_1300/1_synth.v"
odb = "build/grade_1300/recovery/6_final.odb"
gds = "build/grade_1300/recovery/6_final.gds"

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
model = ["build/grade_1300/src/rtl/sram/fakeram7_64x256.v"]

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

# Hand-off views of release 2.0
# make grade-views writes them from build/grade_1300/recovery/6_final.odb, and make
# grade-views-commit copies the small ones to grade_1300/views/. The GDS, netlist and
# SPEF are built only.
[[rebuilt]]
committed = "grade_1300/views/osoyoos_me.lef"
built = "build/grade_1300/recovery/views/osoyoos_me.lef"

[[rebuilt]]
committed = "grade_1300/views/osoyoos_me_slow.lib"
built = "build/grade_1300/recovery/views/osoyoos_me_slow.lib"

[[rebuilt]]
committed = "grade_1300/views/osoyoos_me_fast.lib"
built = "build/grade_1300/recovery/views/osoyoos_me_fast.lib"

[[rebuilt]]
committed = "grade_1300/views/osoyoos_me_func.sdc"
built = "build/grade_1300/recovery/views/osoyoos_me_func.sdc"

[[rebuilt]]
committed = "grade_1300/views/osoyoos_me_shift.sdc"
built = "build/grade_1300/recovery/views/osoyoos_me_shift.sdc"

[[rebuilt]]
committed = "grade_1300/views/osoyoos_me.pins"
built = "build/grade_1300/recovery/views/osoyoos_me.pins"
