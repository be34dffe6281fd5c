{
  "top": "sennar_drp",
  "files": [
    "build/stat_clear/src/rtl/clock_gate.sv",
    "build/stat_clear/src/rtl/drp_arbiter.sv",
    "build/stat_clear/src/rtl/drp_clkctrl.sv",
    "build/stat_clear/src/rtl/drp_coordgen.sv",
    "build/stat_clear/src/rtl/drp_coordgen_footprint.sv",
    "build/stat_clear/src/rtl/drp_coordgen_pass.sv",
    "build/stat_clear/src/rtl/drp_coordgen_product.sv",
    "build/stat_clear/src/rtl/drp_coordgen_resolve.sv",
    "build/stat_clear/src/rtl/drp_fill.sv",
    "build/stat_clear/src/rtl/drp_frontend.sv",
    "build/stat_clear/src/rtl/drp_lane.sv",
    "build/stat_clear/src/rtl/drp_mbist.sv",
    "build/stat_clear/src/rtl/drp_packer.sv",
    "build/stat_clear/src/rtl/drp_packer_multiply.sv",
    "build/stat_clear/src/rtl/drp_psum.sv",
    "build/stat_clear/src/rtl/drp_sequencer.sv",
    "build/stat_clear/src/rtl/drp_sequencer_items.sv",
    "build/stat_clear/src/rtl/drp_stream_slice.sv",
    "build/stat_clear/src/rtl/drp_tilebuf.sv",
    "build/stat_clear/src/rtl/rf_64x64.sv",
    "build/stat_clear/src/rtl/sennar_drp.sv",
    "build/stat_clear/src/rtl/sram_256x64.sv",
    "build/stat_clear/src/rtl/sram_32x46.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.938,
      "target_ns": 0.938
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sennar_drp_tb",
    "files": [
      "build/stat_clear/src/tb/sennar_drp_tb.sv",
      "build/stat_clear/src/tb/tb_axi_fabric.sv",
      "build/stat_clear/src/tb/tb_pool_sink.sv",
      "build/stat_clear/src/tb/tb_region_source.sv",
      "build/stat_clear/src/tb/tb_stream_checks.sv"
    ],
    "inc": [],
    "data": [
      "build/stat_clear/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle +no_macro_enable",
      "+test=quarter",
      "+test=reset",
      "+test=axi_error",
      "+test=slow",
      "+test=backpressure",
      "+test=regions",
      "+test=mbist",
      "+test=mbist_stuck +mbist_stuck=u_offset_ram",
      "+test=mbist_reset",
      "+test=mix"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/stat_clear/src/model/drp_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_32x46",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "region_cycles_at_8_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}