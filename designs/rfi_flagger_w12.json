{
  "top": "rfi_flagger_w12",
  "files": [
    "build/w12/rtl/rfi_lane_pkg.sv",
    "build/w12/rtl/clock_gate.sv",
    "build/w12/rtl/sram_512x64.sv",
    "build/w12/rtl/rfi_window.sv",
    "build/w12/rtl/rfi_window_store.sv",
    "build/w12/rtl/rfi_statistics.sv",
    "build/w12/rtl/rfi_threshold.sv",
    "build/w12/rtl/rfi_lane.sv",
    "build/w12/rtl/sync_bit.sv",
    "build/w12/rtl/sync_bit_clear.sv",
    "build/w12/rtl/reset_status_sync.sv",
    "build/w12/rtl/reset_sync.sv",
    "build/w12/rtl/rfi_delay_line.sv",
    "build/w12/rtl/rfi_sequencer.sv",
    "build/w12/rtl/rfi_neighbours.sv",
    "build/w12/rtl/rfi_frequency_median.sv",
    "build/w12/rtl/rfi_channel_test.sv",
    "build/w12/rtl/rfi_output_stage.sv",
    "build/w12/rtl/rfi_counters.sv",
    "build/w12/rtl/rfi_config_sync.sv",
    "build/w12/rtl/rfi_register_file.sv",
    "build/w12/rtl/rfi_flagger.sv"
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
      "build/w12/tb/rfi_flagger_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/w12"
    ],
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=mad",
      "+test=config",
      "+test=soferr",
      "+test=reset",
      "+test=madfloor",
      "+test=reg_after_reset",
      "+test=reset_sweep",
      "+test=min_reset",
      "+test=first_access",
      "+test=flags"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/w12/model/rfi_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "rfi_lane_w12"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/rfi_flagger_w12/config.mk",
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
