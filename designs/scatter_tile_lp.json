{
  "top": "scatter_tile",
  "files": [
    "build/lp/src/rtl/pkg/scu_pkg.sv",
    "build/lp/src/rtl/revision/final/scu_revision_pkg.sv",
    "build/lp/src/rtl/common/*.sv",
    "build/lp/src/rtl/scatter_tile/*.sv"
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
    "fakeram_256x64"
  ],
  "bench": {
    "top": "scatter_tile_tb",
    "files": [
      "build/lp/src/tb/scatter_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+case=forward",
      "+case=forward +link_gaps=50 +rdo_stalls=50 +seed=3",
      "+case=pairs +link_gaps=30 +rdo_stalls=40 +seed=4",
      "+case=spread +rdo_stalls=70 +seed=5",
      "+case=commands +link_gaps=40 +rdo_stalls=60 +seed=6"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/scu_model.py",
  "platform": "asap7",
  "flow": {
    "config": "flow/scatter_tile.mk",
    "sdc": [
      "constraints/scatter_tile/func_1ghz.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
