{
  "top": "bushlark_scu",
  "files": [
    "build/eco1/src/rtl/pkg/scu_pkg.sv",
    "build/eco1/src/rtl/revision/final/scu_revision_pkg.sv",
    "build/eco1/src/rtl/common/*.sv",
    "build/eco1/src/rtl/point_engine/*.sv",
    "build/eco1/src/rtl/scatter_tile/*.sv",
    "build/eco1/src/rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ctrl_clk",
      "period_ns": 2.222,
      "target_ns": 2.222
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
      "build/eco1/src/tb/bushlark_scu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=eco1_workload",
      "+test=eco1_repeat_one",
      "+test=eco1_repeat_apart",
      "+test=eco1_repeat_consecutive",
      "+test=eco1_repeat_worst",
      "+test=eco1_errors",
      "+test=eco1_requests",
      "+test=eco1_backpressure +obs_gaps=30 +readout_stalls=50 +readout_holds=12",
      "+test=eco1_registers",
      "+test=eco1_core_reset",
      "+test=eco1_control_reset",
      "+test=eco1_cold +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/scu_model.py",
  "platform": "asap7",
  "flow": {
    "config": "flow/bushlark_scu.mk",
    "sdc": [
      "constraints/bushlark_scu/func.sdc"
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
