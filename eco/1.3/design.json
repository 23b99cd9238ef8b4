{
  "top": "rauma_src",
  "files": [
    "build/r13/src/rtl/rauma_sync.sv",
    "build/r13/src/rtl/rauma_reset_sync.sv",
    "build/r13/src/rtl/rauma_clock_gate.sv",
    "build/r13/src/rtl/rauma_bist_collar.sv",
    "build/r13/src/rtl/rauma_sram_64x64.sv",
    "build/r13/src/rtl/rauma_sram_256x64.sv",
    "build/r13/src/rtl/rauma_sram_1024x64.sv",
    "build/r13/src/rtl/rauma_seq_staging.sv",
    "build/r13/src/rtl/rauma_sequencer.sv",
    "build/r13/src/rtl/rauma_fetch.sv",
    "build/r13/src/rtl/rauma_lane_queue.sv",
    "build/r13/src/rtl/rauma_lane_mac.sv",
    "build/r13/src/rtl/rauma_lane_core.sv",
    "build/r13/src/rtl/rauma_lane_front.sv",
    "build/r13/src/rtl/rauma_lane.sv",
    "build/r13/src/rtl/rauma_gather.sv",
    "build/r13/src/rtl/rauma_enable_monitor.sv",
    "build/r13/src/rtl/rauma_core_port.sv",
    "build/r13/src/rtl/rauma_regfile.sv",
    "build/r13/src/rtl/rauma_tap.sv",
    "build/r13/src/rtl/rauma_mbist.sv",
    "build/r13/src/rtl/rauma_src.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.259,
      "target_ns": 9.259
    },
    {
      "port": "ctrl_clk",
      "period_ns": 18.518,
      "target_ns": 18.518
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rauma_tb",
    "files": [
      "build/r13/src/tb/rauma_sample_pkg.sv",
      "build/r13/src/tb/rauma_scoreboard.sv",
      "build/r13/src/tb/rauma_fabric.sv",
      "build/r13/src/tb/rauma_axil_master.sv",
      "build/r13/src/tb/rauma_tap_driver.sv",
      "build/r13/src/tb/rauma_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/kernel_segments.hex",
      "tb/model_vectors.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=partial",
      "+test=idle",
      "+test=motion",
      "+test=staging",
      "+test=kernel",
      "+test=fills",
      "+test=resets",
      "+test=mute",
      "+test=registers",
      "+test=kernel_frame",
      "+test=crossings"
    ],
    "defines": [
      "FUNCTIONAL"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/rauma_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
