{
  "top": "xtc_slice",
  "files": [
    "rtl/xtc_pkg.sv",
    "rtl/xtc_slice.sv",
    "rtl/xtc_slice_lane.sv",
    "rtl/xtc_slice_pattern.sv",
    "rtl/xtc_slice_update.sv",
    "rtl/xtc_pattern_ram.sv",
    "rtl/xtc_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "xtc_slice_tb",
    "files": [
      "tb/xtc_tb_pkg.sv",
      "tb/xtc_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=datapath",
      "+test=pattern_add",
      "+test=pattern_drop",
      "+test=reset",
      "+test=pattern_port_slice"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/xtc_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/xtc_slice/config.mk",
    "sdc": [
      "constraints/xtc_slice_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
