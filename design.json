{
  "top": "chervil_ctp",
  "files": [
    "rtl/ctp_classify.sv",
    "rtl/ctp_clock_gate.sv",
    "rtl/ctp_clock_mux.sv",
    "rtl/ctp_cluster.sv",
    "rtl/ctp_cluster_flags.sv",
    "rtl/ctp_cluster_slot.sv",
    "rtl/ctp_estimate.sv",
    "rtl/ctp_estimate_divide.sv",
    "rtl/ctp_estimate_lane.sv",
    "rtl/ctp_link_fifo.sv",
    "rtl/ctp_link_rx.sv",
    "rtl/ctp_merge.sv",
    "rtl/ctp_merge_link.sv",
    "rtl/ctp_merge_reorder.sv",
    "rtl/ctp_range_lag.sv",
    "rtl/ctp_monitor_if.sv",
    "rtl/ctp_out_fifo.sv",
    "rtl/ctp_out_tx.sv",
    "rtl/ctp_regs.sv",
    "rtl/ctp_regs_counter.sv",
    "rtl/ctp_regs_field.sv",
    "rtl/ctp_regs_temp_term.sv",
    "rtl/ctp_reset_sync.sv",
    "rtl/ctp_spi.sv",
    "rtl/ctp_sram_1p_256x16.sv",
    "rtl/ctp_sram_1p_256x32.sv",
    "rtl/ctp_sram_1p_256x64.sv",
    "rtl/ctp_sram_2p_256x32.sv",
    "rtl/ctp_sync.sv",
    "rtl/tpmon.sv",
    "rtl/ctp_reset_stage.sv",
    "rtl/chervil_ctp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.272,
      "target_ns": 7.272
    },
    {
      "port": "lnk_a_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "lnk_b_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "lnk_c_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "lnk_d_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_sys",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "ctp_tb",
    "files": [
      "model/ctp_model_pkg.sv",
      "tb/ctp_tb_monitor_pkg.sv",
      "tb/ctp_tb_pkg.sv",
      "tb/ctp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=dr01_slots",
      "+test=dr02_skew",
      "+test=dr03_windows",
      "+test=dr05_due",
      "+test=dr06_spi",
      "+test=dr08_soft_resets",
      "+test=dr09_restart",
      "+test=dr10_monitor",
      "+test=resets",
      "+test=r4_out_full",
      "+test=reorder_overflow"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ctp_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "tpmon"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/grade_160.sdc",
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_rate_mhits",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
