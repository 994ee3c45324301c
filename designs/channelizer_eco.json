{
  "top": "channelizer",
  "files": [
    "build/eco/src/rtl/chn_pkg.sv",
    "build/eco/src/rtl/channelizer.sv",
    "build/eco/src/rtl/apb_slave.sv",
    "build/eco/src/rtl/clock_mux.sv",
    "build/eco/src/rtl/coef_store.sv",
    "build/eco/src/rtl/core_registers.sv",
    "build/eco/src/rtl/deskew.sv",
    "build/eco/src/rtl/elastic_buffer.sv",
    "build/eco/src/rtl/input_switch.sv",
    "build/eco/src/rtl/lane.sv",
    "build/eco/src/rtl/output_switch.sv",
    "build/eco/src/rtl/remap_sequencer.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/sync_cell.sv",
    "build/eco/src/rtl/secded_decode.sv",
    "build/eco/src/rtl/secded_encode.sv",
    "build/eco/src/rtl/sram_64x64.sv",
    "build/eco/src/rtl/fft_pipeline.sv",
    "build/eco/src/rtl/frame_validity.sv",
    "build/eco/src/rtl/lane_history.sv",
    "build/eco/src/rtl/polyphase_filter.sv",
    "build/eco/src/rtl/reorder_buffer.sv",
    "build/eco/src/rtl/fft_stage.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/revision_code.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.2727,
      "target_ns": 7.2727
    },
    {
      "port": "rx0_clk",
      "period_ns": 14.5454,
      "target_ns": 14.5454
    },
    {
      "port": "rx1_clk",
      "period_ns": 14.5454,
      "target_ns": 14.5454
    },
    {
      "port": "rx2_clk",
      "period_ns": 14.5454,
      "target_ns": 14.5454
    },
    {
      "port": "apb_pclk",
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
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "channelizer_tb",
    "files": [
      "build/eco/src/tb/channelizer_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=remap",
      "+test=link_reset",
      "+test=core_reset +then=rotation_reset",
      "+test=apb_reset +then=rotation",
      "+test=link_stop",
      "+test=wander_drop",
      "+test=coef_errors",
      "+test=dead_link",
      "+test=damaged_frame",
      "+test=reset_in_flight +then=rotation_stop",
      "+test=registers"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/channelizer_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/channelizer.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_sample",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}