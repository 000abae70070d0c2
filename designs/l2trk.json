{
  "top": "l2trk",
  "files": [
    "rtl/l2trk_pkg.sv",
    "rtl/l2trk_clkgate.sv",
    "rtl/l2trk_bist_collar.sv",
    "rtl/l2trk_sram.sv",
    "rtl/l2trk_sync.sv",
    "rtl/l2trk_rst_sync.sv",
    "rtl/l2trk_lane.sv",
    "rtl/l2trk_square.sv",
    "rtl/l2trk_integ.sv",
    "rtl/l2trk_wring.sv",
    "rtl/l2trk_loop.sv",
    "rtl/l2trk_bank_ctl.sv",
    "rtl/l2trk_bank.sv",
    "rtl/l2trk_smp_fifo.sv",
    "rtl/l2trk_fanout.sv",
    "rtl/l2trk_aid.sv",
    "rtl/l2trk_obs.sv",
    "rtl/l2trk_meas.sv",
    "rtl/l2trk_ring.sv",
    "rtl/l2trk_bist.sv",
    "rtl/l2trk.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.45,
      "target_ns": 6.45
    },
    {
      "port": "clk_smp",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "clk_ring",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_smp_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "l2trk_tb",
    "files": [
      "tb/l2trk_model.sv",
      "tb/l2trk_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=tracking+early_epoch",
      "+test=reset_core",
      "+test=reset_smp+overflow",
      "+test=reset_ring",
      "+test=reset_all",
      "+test=backpressure+state_load",
      "+test=bist+pause",
      "+test=windows+window_rate+window_loops",
      "+test=pcode",
      "+test=irregular+held_writes+rates_pair",
      "+test=ring+holds+moments"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/l2trk_model.sv",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "l2trk_bank"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/l2trk.sdc"
    ]
  },
  "goal": {
    "figure": "bench_channel_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}