{
  "top": "xtc_top",
  "files": [
    "build/eco1/rtl/xtc_pkg.sv",
    "build/eco1/rtl/xtc_top.sv",
    "build/eco1/rtl/xtc_reset_bridge.sv",
    "build/eco1/rtl/xtc_input_stage.sv",
    "build/eco1/rtl/xtc_output_stage.sv",
    "build/eco1/rtl/xtc_pass_through.sv",
    "build/eco1/rtl/xtc_pass_stage.sv",
    "build/eco1/rtl/xtc_monitor_stage.sv",
    "build/eco1/rtl/xtc_pattern_stop.sv",
    "build/eco1/rtl/xtc_return_stop.sv",
    "build/eco1/rtl/xtc_coef_stop.sv",
    "build/eco1/rtl/xtc_control_stop.sv",
    "build/eco1/rtl/xtc_tap_stop.sv",
    "build/eco1/rtl/xtc_tap_pair.sv",
    "build/eco1/rtl/xtc_register_file.sv",
    "build/eco1/rtl/xtc_axi_slave.sv",
    "build/eco1/rtl/xtc_slice.sv",
    "build/eco1/rtl/xtc_slice_lane.sv",
    "build/eco1/rtl/xtc_slice_pattern.sv",
    "build/eco1/rtl/xtc_slice_update.sv",
    "build/eco1/rtl/xtc_pattern_ram.sv",
    "build/eco1/rtl/xtc_estimator.sv",
    "build/eco1/rtl/xtc_estimator_control.sv",
    "build/eco1/rtl/xtc_estimator_sweep.sv",
    "build/eco1/rtl/xtc_estimator_average.sv",
    "build/eco1/rtl/xtc_estimator_bank.sv",
    "build/eco1/rtl/xtc_estimator_walk.sv",
    "build/eco1/rtl/xtc_estimator_pattern.sv",
    "build/eco1/rtl/xtc_estimator_regressor.sv",
    "build/eco1/rtl/xtc_estimator_gradient.sv",
    "build/eco1/rtl/xtc_estimator_update.sv",
    "build/eco1/rtl/xtc_estimator_lane.sv",
    "build/eco1/rtl/xtc_estimator_term.sv",
    "build/eco1/rtl/xtc_estimator_product.sv",
    "build/eco1/rtl/xtc_estimator_sum.sv",
    "build/eco1/rtl/xtc_accum_ram.sv",
    "build/eco1/rtl/xtc_regressor_ram.sv",
    "build/eco1/rtl/xtc_clock_gate.sv"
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
      "build/eco1/tb/xtc_tb_pkg.sv",
      "build/eco1/tb/xtc_top_tb.sv"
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
      "+test=pattern_port",
      "+test=pattern_pass",
      "+test=coef_pass",
      "+test=sweep_error",
      "+test=pass_done",
      "+test=pass_through"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco1/model/xtc_model.py",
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
