{
  "top": "kokyu_fst",
  "files": [
    "rtl/ahb_slave.v",
    "rtl/backtrack.v",
    "rtl/bearing_select.v",
    "rtl/bound_out.v",
    "rtl/clock_gate.v",
    "rtl/clock_mux.v",
    "rtl/cost_array.v",
    "rtl/cost_lane.v",
    "rtl/cost_select.v",
    "rtl/frame_ctrl.v",
    "rtl/kalman.v",
    "rtl/kalman_divider.v",
    "rtl/kalman_multiplier.v",
    "rtl/kokyu_fst.v",
    "rtl/meas_in.v",
    "rtl/obuf_select.v",
    "rtl/pointer_select.v",
    "rtl/regs.v",
    "rtl/sram_256x32.v",
    "rtl/sram_256x48.v",
    "rtl/sram_256x64.v",
    "rtl/state_select.v",
    "rtl/sync2.v",
    "rtl/test_clocks.v",
    "rtl/warp.v",
    "rtl/warp_divide.v",
    "rtl/warp_divider_engine.v",
    "rtl/warp_fill.v",
    "rtl/warp_merge.v",
    "rtl/warp_multiplier.v",
    "rtl/warp_project.v",
    "rtl/warp_search.v",
    "rtl/warp_source.v",
    "rtl/warp_write_queue.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.272,
      "target_ns": 7.272
    },
    {
      "port": "hclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "test_clk",
      "period_ns": null,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "kokyu_fst_tb",
    "files": [
      "tb/kokyu_fst_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=workload +frames=6 +next_case=avenue,jumps +next_frames=6,8 +next_commit=end,spread",
      "+test=backpressure +case=motion +frames=5 +seed=2",
      "+test=core_reset +case=workload +frames=6 +seed=3 +hclk_phase_ns=1.7",
      "+test=ahb_reset +case=fence +frames=3 +seed=4 +commit_late",
      "+test=reset_sweep +seed=5 +hclk_phase_ns=6.9",
      "+test=registers +case=gate +frames=5 +seed=6",
      "+test=stream +case=order +frames=3 +stall=10 +seed=7",
      "+test=stream +case=fold +frames=3 +next_case=reconfigure +next_frames=4 +commit_late",
      "+test=stream +case=reversed +frames=4 +stall=20 +seed=9 +next_case=distant +next_frames=2",
      "+test=stream +case=motion +frames=5 +stall=50 +seed=10",
      "+test=stream +case=empty +frames=4 +stall=15 +seed=11 +next_case=crowd +next_frames=3 +commit_late",
      "+test=stream +case=gate +frames=5 +stall=5 +seed=12 +hclk_phase_ns=4.4"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fst_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
