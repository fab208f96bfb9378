{
  "top": "osoyoos_me",
  "files": [
    "rtl/me_sync.sv",
    "rtl/me_reset_sync.sv",
    "rtl/me_clock_gate.sv",
    "rtl/me_sram.sv",
    "rtl/me_fill.sv",
    "rtl/me_window.sv",
    "rtl/me_ref_buffer.sv",
    "rtl/me_issue.sv",
    "rtl/me_result_queue.sv",
    "rtl/me_counters.sv",
    "rtl/me_regs.sv",
    "rtl/me_sequencer.sv",
    "rtl/me_aligner.sv",
    "rtl/me_interp.sv",
    "rtl/me_ref_rows.sv",
    "rtl/me_lane.sv",
    "rtl/me_argmin.sv",
    "rtl/me_merge.sv",
    "rtl/me_search.sv",
    "rtl/osoyoos_me.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8417,
      "target_ns": 0.8417
    },
    {
      "port": "cfg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "osoyoos_me_tb",
    "files": [
      "tb/osoyoos_me_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 1,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=window_edge +seed=2",
      "+test=edges +seed=3",
      "+test=order +seed=4",
      "+test=together",
      "+test=ties +seed=5",
      "+test=reset_core +seed=6",
      "+test=reset_cfg +seed=7",
      "+test=enable",
      "+test=drain +seed=8",
      "+test=registers +seed=9"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/me_model.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/osoyoos_me_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_block",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
