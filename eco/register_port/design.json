{
  "top": "osoyoos_me",
  "files": [
    "build/register_port/src/rtl/me_sync.sv",
    "build/register_port/src/rtl/me_reset_sync.sv",
    "build/register_port/src/rtl/me_clock_gate.sv",
    "build/register_port/src/rtl/me_sram.sv",
    "build/register_port/src/rtl/me_fill.sv",
    "build/register_port/src/rtl/me_window.sv",
    "build/register_port/src/rtl/me_ref_buffer.sv",
    "build/register_port/src/rtl/me_issue.sv",
    "build/register_port/src/rtl/me_result_queue.sv",
    "build/register_port/src/rtl/me_counters.sv",
    "build/register_port/src/rtl/me_regs.sv",
    "build/register_port/src/rtl/me_sequencer.sv",
    "build/register_port/src/rtl/me_aligner.sv",
    "build/register_port/src/rtl/me_interp.sv",
    "build/register_port/src/rtl/me_ref_rows.sv",
    "build/register_port/src/rtl/me_lane.sv",
    "build/register_port/src/rtl/me_argmin.sv",
    "build/register_port/src/rtl/me_merge.sv",
    "build/register_port/src/rtl/me_search.sv",
    "build/register_port/src/rtl/osoyoos_me.sv"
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
      "build/register_port/src/tb/osoyoos_me_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/register_port/src/tests/cases"
    ],
    "seconds": 1,
    "plusargs": [
      "+test=workload +cases=build/register_port/src/tests/cases",
      "+test=random +seed=1 +cases=build/register_port/src/tests/cases",
      "+test=window_edge +seed=2 +cases=build/register_port/src/tests/cases",
      "+test=edges +seed=3 +cases=build/register_port/src/tests/cases",
      "+test=order +seed=4 +cases=build/register_port/src/tests/cases",
      "+test=together +cases=build/register_port/src/tests/cases",
      "+test=ties +seed=5 +cases=build/register_port/src/tests/cases",
      "+test=reset_core +seed=6 +cases=build/register_port/src/tests/cases",
      "+test=reset_cfg +seed=7 +cases=build/register_port/src/tests/cases",
      "+test=enable +cases=build/register_port/src/tests/cases",
      "+test=drain +seed=8 +cases=build/register_port/src/tests/cases",
      "+test=registers +seed=9 +cfg_first +cases=build/register_port/src/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/register_port/src/model/me_model.py",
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
