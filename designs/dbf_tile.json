{
  "top": "dbf_tile",
  "files": [
    "rtl/dbf_pkg.sv",
    "rtl/dbf_clock_gate.sv",
    "rtl/dbf_cmul.sv",
    "rtl/dbf_lane.sv",
    "rtl/dbf_tile.sv"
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
    "top": "dbf_slice_tb",
    "files": [
      "rtl/dbf_sync.sv",
      "rtl/dbf_reset_sync.sv",
      "rtl/dbf_delay.sv",
      "rtl/dbf_weight_ram.sv",
      "rtl/dbf_feeder.sv",
      "rtl/dbf_weight_channel.sv",
      "rtl/dbf_psum_input.sv",
      "rtl/dbf_psum_output.sv",
      "rtl/dbf_ctrl_port.sv",
      "rtl/dbf_ctrl_core.sv",
      "rtl/dbf_slice.sv",
      "tb/dbf_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload",
      "+test=cases",
      "+test=swap",
      "+test=overrun",
      "+test=modes",
      "+test=align",
      "+test=core_reset",
      "+test=ctrl_reset",
      "+test=both_resets",
      "+test=registers",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dbf_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/dbf_tile.tcl",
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
