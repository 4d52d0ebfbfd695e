{
  "top": "mirbat_scl",
  "files": [
    "rtl/scl_clock_gate.sv",
    "rtl/scl_config.sv",
    "rtl/scl_csc.sv",
    "rtl/scl_csc_channel.sv",
    "rtl/scl_deinterlace.sv",
    "rtl/scl_deinterlace_blend.sv",
    "rtl/scl_deinterlace_curve.sv",
    "rtl/scl_fetch.sv",
    "rtl/scl_hscale.sv",
    "rtl/scl_hscale_csa.sv",
    "rtl/scl_hscale_dot.sv",
    "rtl/scl_line_buffers.sv",
    "rtl/scl_reset_sync.sv",
    "rtl/scl_sram_1024x64.sv",
    "rtl/scl_sram_512x64.sv",
    "rtl/scl_sram_64x64.sv",
    "rtl/scl_sync.sv",
    "rtl/scl_tile_out.sv",
    "rtl/scl_video_fifo.sv",
    "rtl/scl_video_in.sv",
    "rtl/scl_vscale.sv",
    "rtl/scl_vscale_product.sv",
    "rtl/mirbat_scl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "vid_clk",
      "period_ns": 13.468,
      "target_ns": 13.468
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "vid_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mirbat_scl_tb",
    "files": [
      "tb/scl_tb_pkg.sv",
      "tb/scl_tb_video_source.sv",
      "tb/scl_tb_axi_slave.sv",
      "tb/scl_tb_tile_checker.sv",
      "tb/mirbat_scl_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=capacity",
      "+test=ratios",
      "+test=packets",
      "+test=lines",
      "+test=reset_video",
      "+test=reset_core",
      "+test=reset_both",
      "+test=axi",
      "+test=tile_stall",
      "+test=tile_stall_eighth",
      "+test=ready_high"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mirbat_model/lane.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mirbat_scl.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_cycles",
    "claimed": 1920
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Designing arithmetic units for adaptive computing with PAM-Blox"
    ]
  }
}
