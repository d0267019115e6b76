{
  "top": "nyons_fvu",
  "files": [
    "build/nyons_fvu/eco2/src/rtl/fvu_clock_gate.sv",
    "build/nyons_fvu/eco2/src/rtl/fvu_clock_divider.sv",
    "build/nyons_fvu/eco2/src/rtl/fvu_reset_sync.sv",
    "build/nyons_fvu/eco2/src/rtl/fvu_sram_256x128.sv",
    "build/nyons_fvu/eco2/src/rtl/fvu_sram_256x256.sv",
    "build/nyons_fvu/eco2/src/rtl/fvu_sram_256x32.sv",
    "build/nyons_fvu/eco2/src/rtl/fvu_bist_stage.sv",
    "build/nyons_fvu/eco2/src/rtl/fvu_memory_bist.sv",
    "build/nyons_fvu/eco2/src/rtl/fvu_axi_regs.sv",
    "build/nyons_fvu/eco2/src/rtl/fvu_warp.sv",
    "build/nyons_fvu/eco2/src/rtl/fvu_upscaler.sv",
    "build/nyons_fvu/eco2/src/rtl/fvu_delay.sv",
    "build/nyons_fvu/eco2/src/rtl/fvu_event_stretch.sv",
    "build/nyons_fvu/eco2/src/rtl/fvu_product_rows.sv",
    "build/nyons_fvu/eco2/src/rtl/fvu_stream_input.sv",
    "build/nyons_fvu/eco2/src/rtl/fvu_line_buffer.sv",
    "build/nyons_fvu/eco2/src/rtl/fvu_inset_buffer.sv",
    "build/nyons_fvu/eco2/src/rtl/fvu_feather.sv",
    "build/nyons_fvu/eco2/src/rtl/fvu_blender.sv",
    "build/nyons_fvu/eco2/src/rtl/fvu_frame_control.sv",
    "build/nyons_fvu/eco2/src/rtl/fvu_raster.sv",
    "build/nyons_fvu/eco2/src/rtl/nyons_fvu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "nyons_fvu_tb",
    "files": [
      "build/nyons_fvu/eco2/src/tb/fvu_tb_pkg.sv",
      "build/nyons_fvu/eco2/src/model/nyons_fvu_model.sv",
      "build/nyons_fvu/eco2/src/tb/nyons_fvu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bist",
      "+test=axi +seed=2",
      "+test=gaze +seed=4",
      "+test=table",
      "+test=geometry +seed=5",
      "+test=warp_limit",
      "+test=top_gaze",
      "+test=underrun",
      "+test=reset +seed=1",
      "+test=reset +seed=2",
      "+test=reset +seed=3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/nyons_fvu/eco2/src/model/nyons_fvu_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x256",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/nyons_fvu.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
