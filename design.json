{
  "top": "dunmore_rpt",
  "files": [
    "rtl/rpt_pkg.sv",
    "rtl/dunmore_rpt.sv",
    "rtl/rpt_clock_gate.sv",
    "rtl/rpt_clock_mux.sv",
    "rtl/rpt_extract.sv",
    "rtl/rpt_far_reset_sync.sv",
    "rtl/rpt_link_cfg.sv",
    "rtl/rpt_occ.sv",
    "rtl/rpt_regs.sv",
    "rtl/rpt_reorder.sv",
    "rtl/rpt_replay.sv",
    "rtl/rpt_reset_sync.sv",
    "rtl/rpt_root_gate.sv",
    "rtl/rpt_rx.sv",
    "rtl/rpt_rx_list.sv",
    "rtl/rpt_sram_1p_256x32.sv",
    "rtl/rpt_sram_1p_512x32.sv",
    "rtl/rpt_sram_2p_256x32.sv",
    "rtl/rpt_sram_2p_512x32.sv",
    "rtl/rpt_sync.sv",
    "rtl/rpt_tx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "rx_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "tx_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rx_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dunmore_rpt_tb",
    "files": [
      "tb/rpt_tb_pkg.sv",
      "tb/rpt_tb_ref.sv",
      "tb/rpt_tb_up_sender.sv",
      "tb/rpt_tb_word_link.sv",
      "tb/rpt_tb_bc_link.sv",
      "tb/rpt_tb_dn_receiver.sv",
      "tb/rpt_tb_dn_monitor.sv",
      "tb/rpt_tb_axis_sink.sv",
      "tb/rpt_tb_ahb_master.sv",
      "tb/dunmore_rpt_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 4,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=idle +seed=1",
      "+test=latency +seed=1",
      "+test=errors +seed=1",
      "+test=pause +seed=1",
      "+test=sync +seed=1",
      "+test=rx_reset +seed=1",
      "+test=tx_reset +seed=1",
      "+test=h_reset +seed=1",
      "+test=ahb +seed=1",
      "+test=local +seed=1",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/rpt_tb_ref.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_forward_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
