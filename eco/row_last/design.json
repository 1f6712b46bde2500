{
  "top": "xcorr_top",
  "files": [
    "build/xcorr_top-row_last/src/rtl/xcorr_pkg.sv",
    "build/xcorr_top-row_last/src/rtl/sram_1p.sv",
    "build/xcorr_top-row_last/src/rtl/clock_gate.sv",
    "build/xcorr_top-row_last/src/rtl/reset_sync.sv",
    "build/xcorr_top-row_last/src/rtl/memory_bist.sv",
    "build/xcorr_top-row_last/src/rtl/log2_table.sv",
    "build/xcorr_top-row_last/src/rtl/serial_divider.sv",
    "build/xcorr_top-row_last/src/rtl/peak_finder.sv",
    "build/xcorr_top-row_last/src/rtl/lane.sv",
    "build/xcorr_top-row_last/src/rtl/lane_array.sv",
    "build/xcorr_top-row_last/src/rtl/row_shifter.sv",
    "build/xcorr_top-row_last/src/rtl/tile_buffer.sv",
    "build/xcorr_top-row_last/src/rtl/plane_unload.sv",
    "build/xcorr_top-row_last/src/rtl/engine_control.sv",
    "build/xcorr_top-row_last/src/rtl/xcorr_engine.sv",
    "build/xcorr_top-row_last/src/rtl/clock_or.sv",
    "build/xcorr_top-row_last/src/rtl/clock_reset.sv",
    "build/xcorr_top-row_last/src/rtl/pixel_passthrough.sv",
    "build/xcorr_top-row_last/src/rtl/axil_registers.sv",
    "build/xcorr_top-row_last/src/rtl/window_sequencer.sv",
    "build/xcorr_top-row_last/src/rtl/predictor_table.sv",
    "build/xcorr_top-row_last/src/rtl/row_request.sv",
    "build/xcorr_top-row_last/src/rtl/burst_queue.sv",
    "build/xcorr_top-row_last/src/rtl/byte_aligner.sv",
    "build/xcorr_top-row_last/src/rtl/tile_writer.sv",
    "build/xcorr_top-row_last/src/rtl/tile_fetch.sv",
    "build/xcorr_top-row_last/src/rtl/trajectory_fit.sv",
    "build/xcorr_top-row_last/src/rtl/result_queue.sv",
    "build/xcorr_top-row_last/src/rtl/xcorr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "pix_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "scan_clk_engine1",
      "period_ns": null,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk_engine2",
      "period_ns": null,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk_engine3",
      "period_ns": null,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk_engine4",
      "period_ns": null,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk_top",
      "period_ns": null,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "pix_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "xcorr_top_tb",
    "files": [
      "build/xcorr_top-row_last/src/tb/xcorr_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gradient",
      "+test=seeded",
      "+test=narrow",
      "+test=subpixel",
      "+test=frames +row_last",
      "+test=straddle",
      "+test=wide",
      "+test=registers",
      "+test=resets +row_last",
      "+test=bist",
      "+test=backpressure"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/xcorr_top-row_last/src/model/xcorr_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "xcorr_engine"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/xcorr_top/setup.tcl",
    "sdc": [
      "constraints/xcorr_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "lane_cycles_per_window",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
