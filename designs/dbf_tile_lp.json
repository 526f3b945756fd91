{
  "top": "dbf_tile",
  "files": [
    "build/lowpower/src/rtl/dbf_pkg.sv",
    "build/lowpower/src/rtl/dbf_clock_gate.sv",
    "build/lowpower/src/rtl/dbf_cmul.sv",
    "build/lowpower/src/rtl/dbf_lane.sv",
    "build/lowpower/src/rtl/dbf_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.666,
      "target_ns": 6.666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dbf_tile_tb",
    "files": [
      "build/lowpower/src/tb/dbf_tile_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=extremes",
      "+test=resets",
      "+test=workload"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/lowpower/src/model/dbf_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/dbf_tile_lp.tcl",
    "sdc": [
      "constraints/dbf_tile.sdc"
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
