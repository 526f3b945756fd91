{
  "top": "dbf_slice",
  "files": [
    "build/eco/src/rtl/dbf_pkg.sv",
    "build/eco/src/rtl/dbf_clock_gate.sv",
    "build/eco/src/rtl/dbf_sync.sv",
    "build/eco/src/rtl/dbf_reset_sync.sv",
    "build/eco/src/rtl/dbf_delay.sv",
    "build/eco/src/rtl/dbf_weight_ram.sv",
    "build/eco/src/rtl/dbf_cmul.sv",
    "build/eco/src/rtl/dbf_lane.sv",
    "build/eco/src/rtl/dbf_tile.sv",
    "build/eco/src/rtl/dbf_feeder.sv",
    "build/eco/src/rtl/dbf_weight_channel.sv",
    "build/eco/src/rtl/dbf_psum_input.sv",
    "build/eco/src/rtl/dbf_psum_output.sv",
    "build/eco/src/rtl/dbf_ctrl_port.sv",
    "build/eco/src/rtl/dbf_ctrl_core.sv",
    "build/eco/src/rtl/dbf_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.0,
      "target_ns": 6.0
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
      "build/eco/src/tb/dbf_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +period_ns=6.0",
      "+test=cases +period_ns=6.0",
      "+test=swap +period_ns=6.0",
      "+test=overrun +period_ns=6.0",
      "+test=modes +period_ns=6.0",
      "+test=align +period_ns=6.0",
      "+test=core_reset +period_ns=6.0",
      "+test=ctrl_reset +period_ns=6.0",
      "+test=both_resets +period_ns=6.0",
      "+test=registers +period_ns=6.0",
      "+test=random +seed=1 +rounds=2 +period_ns=6.0",
      "+test=saturated +period_ns=6.0"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/model/dbf_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "dbf_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/dbf_slice_167.tcl",
    "sdc": [
      "constraints/dbf_slice_167.sdc"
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
