{
  "top": "bushlark_scu",
  "files": [
    "build/eco2/src/rtl/pkg/scu_pkg.sv",
    "build/eco2/src/rtl/revision/final/scu_revision_pkg.sv",
    "build/eco2/src/rtl/common/*.sv",
    "build/eco2/src/rtl/point_engine/*.sv",
    "build/eco2/src/rtl/scatter_tile/*.sv",
    "build/eco2/src/rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ctrl_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "macros": [
    "point_engine",
    "scatter_tile",
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "bench": {
    "top": "bushlark_scu_tb",
    "files": [
      "build/eco2/src/tb/bushlark_scu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=eco2_workload",
      "+test=eco2_repeat_one",
      "+test=eco2_repeat_apart",
      "+test=eco2_repeat_consecutive",
      "+test=eco2_repeat_worst",
      "+test=eco2_errors",
      "+test=eco2_requests",
      "+test=eco2_backpressure +obs_gaps=30 +readout_stalls=50 +readout_holds=12",
      "+test=eco2_registers",
      "+test=eco2_core_reset",
      "+test=eco2_control_reset",
      "+test=eco2_cold +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/scu_model.py",
  "platform": "asap7",
  "flow": {
    "config": "flow/bushlark_scu.mk",
    "sdc": [
      "constraints/bushlark_scu/func_1ghz.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_observation",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
