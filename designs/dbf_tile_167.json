{
  "top": "dbf_tile",
  "files": [
    "build/eco/src/rtl/dbf_pkg.sv",
    "build/eco/src/rtl/dbf_clock_gate.sv",
    "build/eco/src/rtl/dbf_cmul.sv",
    "build/eco/src/rtl/dbf_lane.sv",
    "build/eco/src/rtl/dbf_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.0,
      "target_ns": 6.0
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
      "build/eco/src/tb/dbf_tile_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=random +seed=1 +period_ns=6.0",
      "+test=random +seed=2 +period_ns=6.0",
      "+test=extremes +period_ns=6.0",
      "+test=resets +period_ns=6.0"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/model/dbf_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/dbf_tile_167.tcl",
    "sdc": [
      "constraints/dbf_tile_167.sdc"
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
