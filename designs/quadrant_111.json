{
  "top": "quadrant",
  "files": [
    "rtl/common/clock_gate.v",
    "rtl/common/reset_sync.v",
    "rtl/common/sram_1024x64.v",
    "rtl/quadrant/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.0,
      "target_ns": 9.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "sparse_conv_tb",
    "instance": "dut.u_quadrant_nw",
    "files": [
      "rtl/common/sync_2ff.v",
      "rtl/common/sram_512x32_2p.v",
      "rtl/common/sram_256x64.v",
      "rtl/top/*.v",
      "tb/sparse_conv_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=ordering",
      "+test=backpressure",
      "+test=time",
      "+test=reset",
      "+test=readout_reset",
      "+test=latency",
      "+test=mbist",
      "+test=reset_decay",
      "+test=frame_rate",
      "+test=tdo_enable",
      "+test=half_turn"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sce_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings/quadrant_111.tcl",
    "sdc": [
      "constraints/grade_111/quadrant.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_event",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Self-Supervised Event Representations: Towards Accurate, Real-Time Perception on SoC FPGAs"
    ]
  }
}
