{
  "top": "xcorr_top",
  "files": [
    "rtl/xcorr_pkg.sv",
    "rtl/sram_1p.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/memory_bist.sv",
    "rtl/log2_table.sv",
    "rtl/serial_divider.sv",
    "rtl/peak_finder.sv",
    "rtl/lane.sv",
    "rtl/lane_array.sv",
    "rtl/row_shifter.sv",
    "rtl/tile_buffer.sv",
    "rtl/plane_unload.sv",
    "rtl/engine_control.sv",
    "rtl/xcorr_engine.sv",
    "rtl/clock_or.sv",
    "rtl/clock_reset.sv",
    "rtl/pixel_passthrough.sv",
    "rtl/axil_registers.sv",
    "rtl/window_sequencer.sv",
    "rtl/predictor_table.sv",
    "rtl/row_request.sv",
    "rtl/burst_queue.sv",
    "rtl/byte_aligner.sv",
    "rtl/tile_writer.sv",
    "rtl/tile_fetch.sv",
    "rtl/trajectory_fit.sv",
    "rtl/result_queue.sv",
    "rtl/xcorr_top.sv"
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
      "tb/xcorr_top_tb.sv"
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
      "+test=frames",
      "+test=straddle",
      "+test=wide",
      "+test=registers",
      "+test=resets",
      "+test=bist",
      "+test=backpressure"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/xcorr_model.py",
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
