{
  "top": "espanola_dcc",
  "files": [
    "rtl/dcc_pkg.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_buf.sv",
    "rtl/reset_mux.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sram_1p_512x32.sv",
    "rtl/sram_1p_1024x64.sv",
    "rtl/mbist_ctl.sv",
    "rtl/mbist_group.sv",
    "rtl/test_ctrl.sv",
    "rtl/clk_rst.sv",
    "rtl/reset_seq.sv",
    "rtl/trig_ctl.sv",
    "rtl/link_rx.sv",
    "rtl/stage_ctl.sv",
    "rtl/event_seq.sv",
    "rtl/cm_avg.sv",
    "rtl/zs_pipe.sv",
    "rtl/packer.sv",
    "rtl/evbuf.sv",
    "rtl/framer.sv",
    "rtl/spi_slave.sv",
    "rtl/regfile.sv",
    "rtl/dcc_core.sv",
    "rtl/espanola_dcc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 9.98,
      "target_ns": 9.98
    },
    {
      "port": "lnk_clk",
      "period_ns": 12.475,
      "target_ns": 12.475
    },
    {
      "port": "spi_sclk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "espanola_dcc_tb",
    "files": [
      "tb/espanola_dcc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/mixed/*.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=truncation",
      "+test=full",
      "+test=links",
      "+test=cm_missing",
      "+test=spi",
      "+test=resets",
      "+test=reset_min",
      "+test=shift",
      "+test=clear",
      "+test=clear_resets"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dcc_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_event_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
