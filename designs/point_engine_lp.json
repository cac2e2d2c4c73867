{
  "top": "point_engine",
  "files": [
    "build/lp/src/rtl/pkg/scu_pkg.sv",
    "build/lp/src/rtl/revision/final/scu_revision_pkg.sv",
    "build/lp/src/rtl/common/*.sv",
    "build/lp/src/rtl/point_engine/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "macros": [
    "fakeram7_64x256"
  ],
  "bench": {
    "top": "point_engine_tb",
    "files": [
      "build/lp/src/tb/point_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+case=stream",
      "+case=stream +obs_gaps=20 +lmk_stalls=80 +opr_stalls=60 +release_lag=300 +seed=2",
      "+case=discards +lmk_stalls=30 +opr_stalls=30 +seed=3",
      "+case=long +lmk_stalls=90 +opr_stalls=20 +seed=4",
      "+case=final_stream",
      "+case=final_stream +obs_gaps=20 +beat_holds=90 +lmk_stalls=80 +opr_stalls=60 +release_lag=300 +seed=5",
      "+case=final_special +beat_holds=40 +lmk_stalls=30 +opr_stalls=30 +seed=6",
      "+case=final_long +lmk_stalls=90 +opr_stalls=20 +seed=7"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/scu_model.py",
  "platform": "asap7",
  "flow": {
    "config": "flow/point_engine.mk",
    "sdc": [
      "constraints/point_engine/func_1ghz.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
