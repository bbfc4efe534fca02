{
  "top": "psc",
  "files": [
    "build/fast/rtl/psc_clock_gate.v",
    "build/fast/rtl/psc_reset.v",
    "build/fast/rtl/psc_config.v",
    "build/fast/rtl/psc_ingest.v",
    "build/fast/rtl/psc_sram.v",
    "build/fast/rtl/psc_row_store.v",
    "build/fast/rtl/psc_row_write.v",
    "build/fast/rtl/psc_refill.v",
    "build/fast/rtl/psc_window.v",
    "build/fast/rtl/psc_step.v",
    "build/fast/rtl/psc_row_buffer.v",
    "build/fast/rtl/psc_carry_save.v",
    "build/fast/rtl/psc_fallback.v",
    "build/fast/rtl/psc_agree.v",
    "build/fast/rtl/psc_composite.v",
    "build/fast/rtl/psc_blend.v",
    "build/fast/rtl/psc_lane.v",
    "build/fast/rtl/psc_lane_control.v",
    "build/fast/rtl/psc_output.v",
    "build/fast/rtl/psc.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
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
      "+test=black_workload +figure=pixels_per_cycle +steady_input +then=workload",
      "+test=four_frame +figure=pixels_per_cycle_four",
      "+test=black_select1 +then=switch",
      "+test=long_stall +ready=stretch +seed=3",
      "+test=workload +ready=random +seed=7",
      "+test=black_midframe +then=gaps",
      "+test=post_reset +pre=pre_reset +reset_after=400 +reset_cycles=4",
      "+test=post_reset +pre=long_stall +stall_after=300 +stall_cycles=800 +reset_cycles=6",
      "+test=black_phases +then=motion_edges",
      "+test=switch +ready=random +ready_pct=70 +gap_pct=10 +seed=11",
      "+test=black_post_reset +pre=black_workload +reset_after=700 +reset_cycles=1 +then_pre=pre_reset +then_reset_after=400 +then_reset_cycles=1 +then=post_reset",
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
    "config": "fast/config.mk",
    "sdc": [
      "constraints/fast/func.sdc"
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
