{
  "top": "rfi_lane",
  "files": [
    "build/eco1/rtl/rfi_lane_pkg.sv",
    "build/eco1/rtl/clock_gate.sv",
    "build/eco1/rtl/sram_512x64.sv",
    "build/eco1/rtl/rfi_window.sv",
    "build/eco1/rtl/rfi_window_store.sv",
    "build/eco1/rtl/rfi_statistics.sv",
    "build/eco1/rtl/rfi_threshold.sv",
    "build/eco1/rtl/rfi_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.47,
      "target_ns": 8.47
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rfi_flagger_tb",
    "files": [
      "build/eco1/rtl/sync_bit.sv",
      "build/eco1/rtl/reset_sync.sv",
      "build/eco1/rtl/rfi_delay_line.sv",
      "build/eco1/rtl/rfi_sequencer.sv",
      "build/eco1/rtl/rfi_neighbours.sv",
      "build/eco1/rtl/rfi_frequency_median.sv",
      "build/eco1/rtl/rfi_channel_test.sv",
      "build/eco1/rtl/rfi_output_stage.sv",
      "build/eco1/rtl/rfi_counters.sv",
      "build/eco1/rtl/rfi_config_sync.sv",
      "build/eco1/rtl/rfi_register_file.sv",
      "build/eco1/rtl/rfi_flagger.sv",
      "build/eco1/tb/rfi_flagger_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/tests/cases"
    ],
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload +cases=build/eco1/tests/cases",
      "+test=idle +cases=build/eco1/tests/cases",
      "+test=mad +cases=build/eco1/tests/cases",
      "+test=config +cases=build/eco1/tests/cases",
      "+test=soferr +cases=build/eco1/tests/cases",
      "+test=reset +cases=build/eco1/tests/cases",
      "+test=madfloor +cases=build/eco1/tests/cases",
      "+test=reg_after_reset",
      "+test=reset_sweep",
      "+test=min_reset",
      "+test=first_access",
      "+test=flags"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco1/model/rfi_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/rfi_lane/config.mk",
    "sdc": [
      "constraints/rfi_lane.sdc"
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
