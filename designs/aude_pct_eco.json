{
  "top": "aude_pct",
  "files": [
    "build/eco/src/rtl/sync_bits.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/clock_mux.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/sram_2p_512x32.sv",
    "build/eco/src/rtl/sram_1p_256x32.sv",
    "build/eco/src/rtl/lane_rx.sv",
    "build/eco/src/rtl/chain_align.sv",
    "build/eco/src/rtl/ref_ingress.sv",
    "build/eco/src/rtl/window.sv",
    "build/eco/src/rtl/farrow.sv",
    "build/eco/src/rtl/nco_rotator.sv",
    "build/eco/src/rtl/track_correlator.sv",
    "build/eco/src/rtl/discriminator.sv",
    "build/eco/src/rtl/lag_engine.sv",
    "build/eco/src/rtl/kalman.sv",
    "build/eco/src/rtl/cancel_out.sv",
    "build/eco/src/rtl/ring_node.sv",
    "build/eco/src/rtl/reg_bank.sv",
    "build/eco/src/rtl/aude_pct.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "lane0_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "lane1_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "lane2_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "lane3_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane3_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "aude_pct_tb",
    "files": [
      "build/eco/src/tb/aude_pct_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=wander +seed=2",
      "+test=bursty +seed=3",
      "+test=core_reset +seed=4",
      "+test=ring_reset +seed=5",
      "+test=lane_reset +seed=6",
      "+test=sweep +seed=7",
      "+test=steer_range +seed=8",
      "+test=doppler +seed=9",
      "+test=groups +seed=10",
      "+test=ref_shift +seed=11",
      "+test=control +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/aude_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
