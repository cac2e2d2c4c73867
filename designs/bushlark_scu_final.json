{
  "top": "bushlark_scu",
  "files": [
    "rtl/pkg/scu_pkg.sv",
    "rtl/revision/final/scu_revision_pkg.sv",
    "rtl/common/*.sv",
    "rtl/point_engine/*.sv",
    "rtl/scatter_tile/*.sv",
    "rtl/top/*.sv"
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
      "tb/bushlark_scu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=final_workload",
      "+test=final_repeat_one",
      "+test=final_repeat_apart",
      "+test=final_repeat_consecutive",
      "+test=final_repeat_worst",
      "+test=final_errors",
      "+test=final_requests",
      "+test=final_backpressure +obs_gaps=30 +readout_stalls=50 +readout_holds=12",
      "+test=final_registers",
      "+test=final_core_reset",
      "+test=final_control_reset",
      "+test=final_cold +verilator+rand+reset+2"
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
