{
  "top": "sparse_conv",
  "files": [
    "rtl/common/*.v",
    "rtl/quadrant/*.v",
    "rtl/top/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "rclk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rrst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sparse_conv_tb",
    "files": [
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
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "quadrant"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings/sparse_conv.tcl",
    "sdc": [
      "constraints/sparse_conv.sdc"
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
