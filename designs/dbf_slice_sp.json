{
  "top": "dbf_slice",
  "files": [
    "build/singleport/src/rtl/dbf_pkg.sv",
    "build/singleport/src/rtl/dbf_clock_gate.sv",
    "build/singleport/src/rtl/dbf_sync.sv",
    "build/singleport/src/rtl/dbf_reset_sync.sv",
    "build/singleport/src/rtl/dbf_delay.sv",
    "build/singleport/src/rtl/dbf_weight_ram.sv",
    "build/singleport/src/rtl/dbf_cmul.sv",
    "build/singleport/src/rtl/dbf_lane.sv",
    "build/singleport/src/rtl/dbf_tile.sv",
    "build/singleport/src/rtl/dbf_feeder.sv",
    "build/singleport/src/rtl/dbf_weight_channel.sv",
    "build/singleport/src/rtl/dbf_psum_input.sv",
    "build/singleport/src/rtl/dbf_psum_output.sv",
    "build/singleport/src/rtl/dbf_ctrl_port.sv",
    "build/singleport/src/rtl/dbf_ctrl_core.sv",
    "build/singleport/src/rtl/dbf_slice.sv"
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
    },
    {
      "port": "ctrl_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "dbf_slice_tb",
    "files": [
      "build/singleport/src/tb/dbf_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases_l1"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=cases",
      "+test=swap",
      "+test=overrun +then=align",
      "+test=modes",
      "+test=core_reset",
      "+test=ctrl_reset",
      "+test=both_resets +then=single_port",
      "+test=registers",
      "+test=random +seed=1 +rounds=2",
      "+test=saturated",
      "+test=cancel"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/singleport/src/model/dbf_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "dbf_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/dbf_slice_sp.tcl",
    "sdc": [
      "constraints/dbf_slice.sdc"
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
