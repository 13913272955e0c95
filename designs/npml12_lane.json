{
  "top": "npml_lane",
  "files": [
    "rtl/npml_pkg.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/sync_2ff.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/sram_1r1w_128x64.sv",
    "rtl/npml_stream_reg.sv",
    "rtl/npml_tile_schedule.sv",
    "rtl/npml_window_writer.sv",
    "rtl/npml_window_reader.sv",
    "rtl/npml_engine_whiten.sv",
    "rtl/npml_engine_branch.sv",
    "rtl/npml_engine_acs.sv",
    "rtl/npml_engine.sv",
    "rtl/npml_survivor_writer.sv",
    "rtl/npml_tile.sv",
    "rtl/npml_input_stage.sv",
    "rtl/npml_feeder.sv",
    "rtl/npml_traceback.sv",
    "rtl/npml_decision_stage.sv",
    "rtl/npml_tap_return.sv",
    "rtl/npml_output_stage.sv",
    "rtl/npml_adaptation.sv",
    "rtl/npml_control_core.sv",
    "rtl/npml_control.sv",
    "rtl/npml_lane.sv"
  ],
  "inc": [],
  "defines": {
    "NPML_ENGINES": "12"
  },
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.903,
      "target_ns": 0.903
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "npml_lane_tb",
    "files": [
      "tb/npml_model_pkg.sv",
      "tb/npml_stimulus_pkg.sv",
      "tb/npml_lane_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=startup",
      "+test=gaps",
      "+test=taps",
      "+test=saturate",
      "+test=race",
      "+test=registers",
      "+test=clock_stop",
      "+test=reset_core",
      "+test=reset_ctrl",
      "+test=reset_both",
      "+test=reset_crossing"
    ]
  },
  "spec": "doc/spec.rst",
  "model": null,
  "macros": [
    "fakeregfile_128x64",
    "npml_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/npml_lane.sdc"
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
