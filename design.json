{
  "top": "skiffwake",
  "files": [
    "rtl/pad_in.sv",
    "rtl/pad_out.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/scan_mux.sv",
    "rtl/reset_mux.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/cdc_fifo.sv",
    "rtl/adc_lane.sv",
    "rtl/cluster_window.sv",
    "rtl/delay_fifo.sv",
    "rtl/local_target.sv",
    "rtl/rx_pool.sv",
    "rtl/rx_target.sv",
    "rtl/cluster_unit.sv",
    "rtl/count_router.sv",
    "rtl/baseline_restorer.sv",
    "rtl/matched_filter.sv",
    "rtl/peak_finder.sv",
    "rtl/pileup_check.sv",
    "rtl/filter_engine.sv",
    "rtl/sram_2p.sv",
    "rtl/hist_rmw.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/link_rx.sv",
    "rtl/link_tx.sv",
    "rtl/nbr_link.sv",
    "rtl/readout.sv",
    "rtl/spi_slave.sv",
    "rtl/spi_regs.sv",
    "rtl/test_ctrl.sv",
    "rtl/time_base.sv",
    "rtl/skiffwake_core.sv",
    "rtl/skiffwake.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "adc_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "spi_sclk",
      "period_ns": 100,
      "target_ns": 100
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "skiffwake_tb",
    "files": [
      "tb/skiffwake_tb_pkg.sv",
      "tb/adc_driver.sv",
      "tb/link_port.sv",
      "tb/readout_receiver.sv",
      "tb/spi_master.sv",
      "tb/skiffwake_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=boundary",
      "+test=cluster",
      "+test=resets",
      "+test=engine",
      "+test=mbist",
      "+test=spi",
      "+test=links",
      "+test=memory",
      "+test=readout_reset",
      "+test=chain",
      "+test=chain_border"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/__init__.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "sdc/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
