{
  "top": "xtc_top",
  "files": [
    "rtl/xtc_pkg.sv",
    "rtl/xtc_top.sv",
    "rtl/xtc_reset_bridge.sv",
    "rtl/xtc_input_stage.sv",
    "rtl/xtc_output_stage.sv",
    "rtl/xtc_pass_through.sv",
    "rtl/xtc_pass_stage.sv",
    "rtl/xtc_monitor_stage.sv",
    "rtl/xtc_pattern_stop.sv",
    "rtl/xtc_return_stop.sv",
    "rtl/xtc_coef_stop.sv",
    "rtl/xtc_control_stop.sv",
    "rtl/xtc_tap_stop.sv",
    "rtl/xtc_tap_pair.sv",
    "rtl/xtc_register_file.sv",
    "rtl/xtc_axi_slave.sv",
    "rtl/xtc_slice.sv",
    "rtl/xtc_slice_lane.sv",
    "rtl/xtc_slice_pattern.sv",
    "rtl/xtc_slice_update.sv",
    "rtl/xtc_pattern_ram.sv",
    "rtl/xtc_estimator.sv",
    "rtl/xtc_estimator_control.sv",
    "rtl/xtc_estimator_sweep.sv",
    "rtl/xtc_estimator_average.sv",
    "rtl/xtc_estimator_bank.sv",
    "rtl/xtc_estimator_walk.sv",
    "rtl/xtc_estimator_pattern.sv",
    "rtl/xtc_estimator_regressor.sv",
    "rtl/xtc_estimator_gradient.sv",
    "rtl/xtc_estimator_update.sv",
    "rtl/xtc_estimator_lane.sv",
    "rtl/xtc_estimator_term.sv",
    "rtl/xtc_estimator_product.sv",
    "rtl/xtc_estimator_sum.sv",
    "rtl/xtc_accum_ram.sv",
    "rtl/xtc_regressor_ram.sv",
    "rtl/xtc_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "axi_clk",
      "period_ns": 1.882,
      "target_ns": 1.882
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "xtc_top_tb",
    "files": [
      "tb/xtc_tb_pkg.sv",
      "tb/xtc_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=datapath",
      "+test=axi",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=reset_meets_axi",
      "+test=pattern_port",
      "+test=pattern_pass",
      "+test=coef_pass",
      "+test=sweep_error",
      "+test=pass_done",
      "+test=pass_through"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/xtc_model.py",
  "macros": [
    "xtc_slice",
    "xtc_estimator",
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/xtc_top/config.mk",
    "sdc": [
      "constraints/xtc_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
