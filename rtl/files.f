rtl/me_sync.sv
rtl/me_reset_sync.sv
rtl/me_clock_gate.sv
rtl/me_sram.sv
rtl/me_fill.sv
rtl/me_window.sv
rtl/me_ref_buffer.sv
rtl/me_issue.sv
rtl/me_result_queue.sv
rtl/me_counters.sv
rtl/me_regs.sv
rtl/me_sequencer.sv
rtl/me_aligner.sv
rtl/me_interp.sv
rtl/me_ref_rows.sv
rtl/me_lane.sv
rtl/me_argmin.sv
rtl/me_merge.sv
rtl/me_search.sv
rtl/osoyoos_me.sv
