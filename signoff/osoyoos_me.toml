include = "signoff/osoyoos_me.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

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
model = ["rtl/sram/fakeram7_64x256.v"]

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
from = ["u_counters.snap_ack_reg", "u_rst_sync.sync_stage2_reg"]
reason = "the snapshot answer is a level that follows the request, and the synchronized core reset is a level that STATUS.core_reset_seen records"

[[crossing]]
scheme = "qualified"
from = ["u_counters.snap_blocks*", "u_counters.snap_busy*", "u_counters.snap_beats*",
    "u_counters.snap_stalls*", "u_counters.snap_step_gap*", "u_counters.snap_buffer_state*",
    "u_counters.snap_reset_mark_reg"]
reason = "the holding registers change only while the register port waits for an answer, and the copy is enabled by the synchronized answer"
