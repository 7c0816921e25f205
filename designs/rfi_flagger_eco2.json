{
  "top": "rfi_flagger",
  "files": [
    "build/eco2/rtl/rfi_lane_pkg.sv",
    "build/eco2/rtl/clock_gate.sv",
    "build/eco2/rtl/sram_512x64.sv",
    "build/eco2/rtl/rfi_window.sv",
    "build/eco2/rtl/rfi_window_store.sv",
    "build/eco2/rtl/rfi_statistics.sv",
    "build/eco2/rtl/rfi_threshold.sv",
    "build/eco2/rtl/rfi_lane.sv",
    "build/eco2/rtl/sync_bit.sv",
    "build/eco2/rtl/sync_bit_clear.sv",
    "build/eco2/rtl/reset_status_sync.sv",
    "build/eco2/rtl/reset_sync.sv",
    "build/eco2/rtl/rfi_delay_line.sv",
    "build/eco2/rtl/rfi_sequencer.sv",
    "build/eco2/rtl/rfi_neighbours.sv",
    "build/eco2/rtl/rfi_frequency_median.sv",
    "build/eco2/rtl/rfi_channel_test.sv",
    "build/eco2/rtl/rfi_output_stage.sv",
    "build/eco2/rtl/rfi_counters.sv",
    "build/eco2/rtl/rfi_config_sync.sv",
    "build/eco2/rtl/rfi_register_file.sv",
    "build/eco2/rtl/rfi_flagger.sv"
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
      "build/eco2/tb/rfi_flagger_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco2/tests/cases"
    ],
    "plusargs": [
      "+test=workload +cases=build/eco2/tests/cases",
      "+test=idle +cases=build/eco2/tests/cases",
      "+test=mad +cases=build/eco2/tests/cases",
      "+test=config +cases=build/eco2/tests/cases",
      "+test=soferr +cases=build/eco2/tests/cases",
      "+test=reset +cases=build/eco2/tests/cases",
      "+test=madfloor +cases=build/eco2/tests/cases",
      "+test=reg_after_reset",
      "+test=reset_sweep",
      "+test=min_reset",
      "+test=first_access",
      "+test=flags"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco2/model/rfi_model.py",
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
