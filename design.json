{
  "top": "sanetsch",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sram_1p_512x32.sv",
    "rtl/sram_1p_256x48.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/clock_reset.sv",
    "rtl/rx_link.sv",
    "rtl/payload_fifo.sv",
    "rtl/packet_parser.sv",
    "rtl/config_regs.sv",
    "rtl/arith_decoder.sv",
    "rtl/lossless_builder.sv",
    "rtl/refine_unit.sv",
    "rtl/transform.sv",
    "rtl/color_convert.sv",
    "rtl/commit_unit.sv",
    "rtl/pixel_port.sv",
    "rtl/mbist_march.sv",
    "rtl/mbist_core.sv",
    "rtl/mbist_link.sv",
    "rtl/sanetsch_core.sv",
    "rtl/sanetsch.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.47,
      "target_ns": 8.47
    },
    {
      "port": "rx_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "sanetsch_tb",
    "files": [
      "tb/link_host.sv",
      "tb/pixel_receiver.sv",
      "tb/sanetsch_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 8,
    "plusargs": [
      "+test=throughput",
      "+test=workload",
      "+test=lossless",
      "+test=refinement",
      "+test=config_order",
      "+test=errors",
      "+test=status_clear",
      "+test=flowcontrol",
      "+test=reset_core",
      "+test=reset_core +reset_word=750",
      "+test=reset_link",
      "+test=mbist"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/sanetsch_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/sanetsch_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_picture_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
