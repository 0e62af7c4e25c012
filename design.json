{
  "top": "waterfall_tdm",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/zs_unit.sv",
    "rtl/elastic_buffer.sv",
    "rtl/align_window.sv",
    "rtl/packer.sv",
    "rtl/xbar.sv",
    "rtl/frame_sched.sv",
    "rtl/ring_regs.sv",
    "rtl/ring_cdc.sv",
    "rtl/waterfall_tdm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.316,
      "target_ns": 8.316
    },
    {
      "port": "ring_clk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "waterfall_tdm_tb",
    "files": [
      "model/waterfall_tdm_model_pkg.sv",
      "tb/waterfall_tdm_tb_pkg.sv",
      "tb/waterfall_tdm_tb.sv"
    ],
    "inc": [
      "model",
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=lock +seed=2",
      "+test=bcr +seed=3",
      "+test=breach +seed=4",
      "+test=odd +seed=5",
      "+test=enable +seed=6",
      "+test=stream +seed=13",
      "+test=ring +seed=8",
      "+test=resets_core +seed=9",
      "+test=resets_ring +seed=10",
      "+test=resets_both +seed=11",
      "+test=boundary +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/*.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_drain_halfwords_per_bx",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
