{
  "top": "rfi_flagger",
  "files": [
    "rtl/rfi_lane_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x64.sv",
    "rtl/rfi_window.sv",
    "rtl/rfi_window_store.sv",
    "rtl/rfi_statistics.sv",
    "rtl/rfi_threshold.sv",
    "rtl/rfi_lane.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/rfi_delay_line.sv",
    "rtl/rfi_sequencer.sv",
    "rtl/rfi_neighbours.sv",
    "rtl/rfi_frequency_median.sv",
    "rtl/rfi_channel_test.sv",
    "rtl/rfi_output_stage.sv",
    "rtl/rfi_counters.sv",
    "rtl/rfi_config_sync.sv",
    "rtl/rfi_register_file.sv",
    "rtl/rfi_flagger.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.47,
      "target_ns": 8.47
    },
    {
      "port": "reg_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rfi_flagger_tb",
    "files": [
      "tb/rfi_flagger_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=mad",
      "+test=config",
      "+test=soferr",
      "+test=reset",
      "+test=reg_after_reset",
      "+test=reset_sweep",
      "+test=min_reset",
      "+test=first_access",
      "+test=flags"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rfi_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "rfi_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/rfi_flagger/config.mk",
    "sdc": [
      "constraints/rfi_flagger.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
