{
  "top": "edec",
  "files": [
    "rtl/edec_pkg.sv",
    "rtl/edec_tables_pkg.sv",
    "rtl/edec_clock_gate.sv",
    "rtl/edec_coef_merge.sv",
    "rtl/edec_engine_bool.sv",
    "rtl/edec_engine_fifo.sv",
    "rtl/edec_engine_slots.sv",
    "rtl/edec_engine_token.sv",
    "rtl/edec_engine_window.sv",
    "rtl/edec_flag_queue.sv",
    "rtl/edec_frame_ctrl.sv",
    "rtl/edec_handoff.sv",
    "rtl/edec_hdr_bool.sv",
    "rtl/edec_hdr_coef.sv",
    "rtl/edec_hdr_dec.sv",
    "rtl/edec_hdr_fetch.sv",
    "rtl/edec_hdr_frame.sv",
    "rtl/edec_hdr_mb.sv",
    "rtl/edec_hdr_nearmv.sv",
    "rtl/edec_hdr_tree.sv",
    "rtl/edec_reset_sync.sv",
    "rtl/edec_row_engine.sv",
    "rtl/edec_sram_1p_256x48.sv",
    "rtl/edec_sram_1p_256x64.sv",
    "rtl/edec_sram_2p_512x16.sv",
    "rtl/edec_sram_2p_512x32.sv",
    "rtl/edec_stage_arbiter.sv",
    "rtl/edec_stage_ctrl.sv",
    "rtl/edec_stage_ring.sv",
    "rtl/edec_stream_clk.sv",
    "rtl/edec_stream_credit.sv",
    "rtl/edec_stream_fab.sv",
    "rtl/edec_stream_fifo.sv",
    "rtl/edec_stream_in.sv",
    "rtl/edec_sync.sv",
    "rtl/edec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.169,
      "target_ns": 8.169
    },
    {
      "port": "fab_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "edec_tb",
    "files": [
      "tb/edec_tb_stream_rules.sv",
      "tb/edec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=workload +seed=1",
      "+test=refresh0 +case=refresh0 +seed=2",
      "+test=segmap +case=segmap +seed=3",
      "+test=parts +case=parts1,parts2,parts8,slots8 +seed=4",
      "+test=sizes +case=narrow,wide,ahead +seed=5",
      "+test=modes +case=modes +seed=6",
      "+test=tokens +case=tokens +seed=7",
      "+test=backpressure +case=multi,modes +seed=8",
      "+test=dma +case=multi +seed=9",
      "+test=reset_clk +case=multi +seed=10",
      "+test=reset_fab +case=multi +seed=11",
      "+test=reset_both +case=multi +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/vp8dec.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/edec_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_mb",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "VP8 Data Format and Decoding Guide",
      "AMBA AXI4-Stream Protocol Specification"
    ]
  }
}