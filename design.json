{
  "top": "rawenc_top",
  "files": [
    "rtl/bayer_splitter.sv",
    "rtl/cfg_registers.sv",
    "rtl/clock_gate.sv",
    "rtl/coder_code.sv",
    "rtl/coder_context.sv",
    "rtl/coder_lane.sv",
    "rtl/crc32_d64.sv",
    "rtl/crc32_length.sv",
    "rtl/gray_sync.sv",
    "rtl/lift_column.sv",
    "rtl/lift_horizontal.sv",
    "rtl/lift_vertical.sv",
    "rtl/lift_vertical_level1.sv",
    "rtl/link_arbiter.sv",
    "rtl/link_output.sv",
    "rtl/link_reader.sv",
    "rtl/mbist_engine.sv",
    "rtl/mbist_sequencer.sv",
    "rtl/obuf_bist_ctrl.sv",
    "rtl/obuf_march.sv",
    "rtl/packer.sv",
    "rtl/packet_buffer.sv",
    "rtl/pbuf_status.sv",
    "rtl/pbuf_stream_rx.sv",
    "rtl/pbuf_writer.sv",
    "rtl/plane_coder.sv",
    "rtl/plane_coefficient_fifo.sv",
    "rtl/plane_control.sv",
    "rtl/plane_scheduler.sv",
    "rtl/rawenc_plane.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_2p.sv",
    "rtl/status_builder.sv",
    "rtl/sync_2ff.sv",
    "rtl/top_frame_control.sv",
    "rtl/word_queue.sv",
    "rtl/rawenc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "link_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "link_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rawenc_tb",
    "files": [
      "tb/rawenc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=mbist",
      "+test=reset_core",
      "+test=reset_link",
      "+test=reset_both",
      "+test=backpressure",
      "+test=flat",
      "+test=worst",
      "+test=small",
      "+test=status_peak",
      "+test=wide"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/rawenc_model.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "rawenc_plane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "flow/sdc/rawenc_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_row_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
