{
  "top": "vre_tile",
  "files": [
    "rtl/vre_pkg.sv",
    "rtl/vre_tile_lerp.sv",
    "rtl/vre_tile_bus.sv",
    "rtl/vre_tile_rays.sv",
    "rtl/vre_tile_requests.sv",
    "rtl/vre_tile_bricks.sv",
    "rtl/vre_tile_sampler.sv",
    "rtl/vre_tile_classifier.sv",
    "rtl/vre_tile_compositor.sv",
    "rtl/vre_tile_pixels.sv",
    "rtl/vre_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    }
  ],
  "reset": {
    "port": "bus_in_reset",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "vre_tb",
    "files": [
      "rtl/models/fakeram_256x128.v",
      "rtl/vre_apron_assembler.sv",
      "rtl/vre_brick_cache.sv",
      "rtl/vre_brick_path.sv",
      "rtl/vre_clock_gate.sv",
      "rtl/vre_column_streamer.sv",
      "rtl/vre_divider.sv",
      "rtl/vre_frame_control.sv",
      "rtl/vre_lite_regs.sv",
      "rtl/vre_pixel_fifo.sv",
      "rtl/vre_prefetch.sv",
      "rtl/vre_ray_scheduler.sv",
      "rtl/vre_read_master.sv",
      "rtl/vre_region_check.sv",
      "rtl/vre_region_loader.sv",
      "rtl/vre_request_queue.sv",
      "rtl/vre_reset_sync.sv",
      "rtl/vre_return_collector.sv",
      "rtl/vre_sram_256x128.sv",
      "rtl/vre_stream_output.sv",
      "rtl/vre_top.sv",
      "tb/vre_tb_pkg.sv",
      "tb/vre_tb_dram.sv",
      "tb/vre_tb_lite_master.sv",
      "tb/vre_tb_stream_sink.sv",
      "tb/vre_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.g_column[0].g_row[0].u_tile",
    "plusargs": [
      "+test=workload",
      "+test=basic",
      "+test=faces",
      "+test=sizes",
      "+test=termination",
      "+test=stall",
      "+test=empty",
      "+test=errors",
      "+test=core_reset",
      "+test=lite_reset",
      "+test=both_resets",
      "+test=handshakes"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/vre_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/vre_tile/config.mk",
    "sdc": [
      "constraints/vre_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
