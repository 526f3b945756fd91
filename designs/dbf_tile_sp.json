{
  "top": "dbf_tile",
  "files": [
    "build/onelane/src/rtl/dbf_pkg.sv",
    "build/onelane/src/rtl/dbf_clock_gate.sv",
    "build/onelane/src/rtl/dbf_cmul.sv",
    "build/onelane/src/rtl/dbf_lane.sv",
    "build/onelane/src/rtl/dbf_tile.sv"
  ],
  "inc": [],
  "defines": {
    "DBF_LANES": "1"
  },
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
      "build/onelane/src/tb/dbf_tile_tb.sv"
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
  "model": "build/onelane/src/model/dbf_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/dbf_tile_sp.tcl",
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
