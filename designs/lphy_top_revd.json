{
  "top": "lphy_top",
  "files": [
    "build/revd/src/rtl/lphy_pkg.sv",
    "build/revd/src/rtl/clock_gate.sv",
    "build/revd/src/rtl/sync_bit.sv",
    "build/revd/src/rtl/reset_sync.sv",
    "build/revd/src/rtl/scramble_map.sv",
    "build/revd/src/rtl/eb_ram.sv",
    "build/revd/src/rtl/lane_tx.sv",
    "build/revd/src/rtl/lane_rx.sv",
    "build/revd/src/rtl/lane_rd.sv",
    "build/revd/src/rtl/lane_status.sv",
    "build/revd/src/rtl/lane_pair.sv",
    "build/revd/src/rtl/tx_gearbox.sv",
    "build/revd/src/rtl/rx_destripe.sv",
    "build/revd/src/rtl/deskew_ctrl.sv",
    "build/revd/src/rtl/l0p_ctrl.sv",
    "build/revd/src/rtl/lphy_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_rx",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_rx_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lphy_tb",
    "files": [
      "build/revd/src/model/lphy_ref.sv",
      "build/revd/src/tb/link_model.sv",
      "build/revd/src/tb/lphy_tb.sv"
    ],
    "inc": [
      "build/revd/src/tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +revision=D",
      "+test=cfg_gaps +revision=D",
      "+test=width +revision=D",
      "+test=skp_corrupt +ppm=5600 +revision=D",
      "+test=reset_rx +revision=D",
      "+test=status_saturated +revision=D",
      "+test=precode +revision=D",
      "+test=width +seed=2 +ppm=-5600 +revision=D",
      "+test=width +seed=3 +ppm=5600 +revision=D",
      "+test=reset_rx_slow +ppm=5600 +revision=D",
      "+test=reset_marker +ppm=-5600 +revision=D",
      "+test=reset_rx +ppm=-5600 +revision=D"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/revd/src/model/lphy_ref.sv",
  "macros": [
    "fakeregfile_64x64",
    "lane_pair"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "flow/sdc/lphy_top.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
