{
  "top": "channelizer",
  "files": [
    "rtl/chn_pkg.sv",
    "rtl/channelizer.sv",
    "rtl/apb_slave.sv",
    "rtl/clock_mux.sv",
    "rtl/coef_store.sv",
    "rtl/core_registers.sv",
    "rtl/deskew.sv",
    "rtl/elastic_buffer.sv",
    "rtl/input_switch.sv",
    "rtl/lane.sv",
    "rtl/output_switch.sv",
    "rtl/remap_sequencer.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_cell.sv",
    "rtl/secded_decode.sv",
    "rtl/secded_encode.sv",
    "rtl/sram_64x64.sv",
    "rtl/fft_pipeline.sv",
    "rtl/frame_validity.sv",
    "rtl/lane_history.sv",
    "rtl/polyphase_filter.sv",
    "rtl/reorder_buffer.sv",
    "rtl/fft_stage.sv",
    "rtl/clock_gate.sv",
    "rtl/revision_code.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.6667,
      "target_ns": 6.6667
    },
    {
      "port": "rx0_clk",
      "period_ns": 13.3333,
      "target_ns": 13.3333
    },
    {
      "port": "rx1_clk",
      "period_ns": 13.3333,
      "target_ns": 13.3333
    },
    {
      "port": "rx2_clk",
      "period_ns": 13.3333,
      "target_ns": 13.3333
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
      "tb/channelizer_tb.sv"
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
