{
  "top": "psc",
  "files": [
    "rtl/psc_clock_gate.v",
    "rtl/psc_reset.v",
    "rtl/psc_config.v",
    "rtl/psc_ingest.v",
    "rtl/psc_sram.v",
    "rtl/psc_row_store.v",
    "rtl/psc_row_write.v",
    "rtl/psc_refill.v",
    "rtl/psc_window.v",
    "rtl/psc_step.v",
    "rtl/psc_row_buffer.v",
    "rtl/psc_carry_save.v",
    "rtl/psc_fallback.v",
    "rtl/psc_agree.v",
    "rtl/psc_composite.v",
    "rtl/psc_blend.v",
    "rtl/psc_lane.v",
    "rtl/psc_lane_control.v",
    "rtl/psc_output.v",
    "rtl/psc.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "psc_tb",
    "files": [
      "tb/psc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +figure=pixels_per_cycle +steady_input",
      "+test=four_frame +figure=pixels_per_cycle_four",
      "+test=switch",
      "+test=long_stall +ready=stretch +seed=3",
      "+test=workload +ready=random +seed=7",
      "+test=gaps",
      "+test=post_reset +pre=pre_reset +reset_after=400 +reset_cycles=4",
      "+test=post_reset +pre=long_stall +stall_after=300 +stall_cycles=800 +reset_cycles=6",
      "+test=motion_edges",
      "+test=switch +ready=random +ready_pct=70 +gap_pct=10 +seed=11",
      "+test=post_reset +pre=pre_reset +reset_after=400 +reset_cycles=1",
      "+test=post_reset +pre=long_stall +stall_after=300 +stall_cycles=800 +reset_cycles=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/psc_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Multimodal background subtraction exploiting color invariant and grayscale information, Section 3"
    ]
  }
}