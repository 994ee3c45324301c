{
  "top": "lane",
  "files": [
    "rtl/chn_pkg.sv",
    "rtl/lane.sv",
    "rtl/fft_pipeline.sv",
    "rtl/frame_validity.sv",
    "rtl/lane_history.sv",
    "rtl/polyphase_filter.sv",
    "rtl/reorder_buffer.sv",
    "rtl/reset_sync.sv",
    "rtl/fft_stage.sv",
    "rtl/sram_64x64.sv",
    "rtl/clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.6667,
      "target_ns": 6.6667
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "channelizer_tb",
    "files": [
      "rtl/channelizer.sv",
      "rtl/apb_slave.sv",
      "rtl/clock_mux.sv",
      "rtl/coef_store.sv",
      "rtl/core_registers.sv",
      "rtl/deskew.sv",
      "rtl/elastic_buffer.sv",
      "rtl/input_switch.sv",
      "rtl/output_switch.sv",
      "rtl/remap_sequencer.sv",
      "rtl/sync_cell.sv",
      "rtl/secded_decode.sv",
      "rtl/secded_encode.sv",
      "rtl/revision_code.sv",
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
      "+test=core_reset",
      "+test=apb_reset",
      "+test=link_stop",
      "+test=wander_drop",
      "+test=coef_errors",
      "+test=dead_link",
      "+test=damaged_frame",
      "+test=reset_in_flight",
      "+test=registers"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane0"
  },
  "spec": "doc/specification.rst",
  "model": "model/channelizer_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/lane.func.sdc"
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