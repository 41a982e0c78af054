{
  "top": "pia_tile",
  "files": [
    "rtl/pia_pkg.sv",
    "rtl/pia_clock_gate.sv",
    "rtl/pia_sync.sv",
    "rtl/pia_ring_node.sv",
    "rtl/pia_rf.sv",
    "rtl/pia_lane.sv",
    "rtl/pia_moving.sv",
    "rtl/pia_kernel_table.sv",
    "rtl/pia_stationary_control.sv",
    "rtl/pia_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "pia_tile_tb",
    "files": [
      "tb/pia_tile_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=blocks",
      "+test=window",
      "+test=ring",
      "+test=ring_reset",
      "+test=core_reset",
      "+test=overflow",
      "+test=widef",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pia_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/pia_tile/config.mk",
    "sdc": [
      "constraints/pia_tile_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
