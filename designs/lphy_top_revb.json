{
  "top": "lphy_top",
  "files": [
    "build/revb/lphy_top/rtl/lphy_pkg.sv",
    "build/revb/lphy_top/rtl/clock_gate.sv",
    "build/revb/lphy_top/rtl/sync_bit.sv",
    "build/revb/lphy_top/rtl/reset_sync.sv",
    "build/revb/lphy_top/rtl/scramble_map.sv",
    "build/revb/lphy_top/rtl/eb_ram.sv",
    "build/revb/lphy_top/rtl/lane_tx.sv",
    "build/revb/lphy_top/rtl/lane_rx.sv",
    "build/revb/lphy_top/rtl/lane_rd.sv",
    "build/revb/lphy_top/rtl/lane_status.sv",
    "build/revb/lphy_top/rtl/lane_pair.sv",
    "build/revb/lphy_top/rtl/tx_gearbox.sv",
    "build/revb/lphy_top/rtl/rx_destripe.sv",
    "build/revb/lphy_top/rtl/deskew_ctrl.sv",
    "build/revb/lphy_top/rtl/l0p_ctrl.sv",
    "build/revb/lphy_top/rtl/lphy_top.sv"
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
      "model/lphy_ref.sv",
      "tb/link_model.sv",
      "tb/lphy_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +revision=B",
      "+test=cfg_gaps +revision=B",
      "+test=width +revision=B",
      "+test=skp_corrupt +ppm=5600 +revision=B",
      "+test=reset_core +revision=B",
      "+test=reset_rx +revision=B",
      "+test=status_saturated +revision=B",
      "+test=precode +revision=B",
      "+test=width +seed=2 +ppm=-5600 +revision=B",
      "+test=width +seed=3 +ppm=5600 +revision=B",
      "+test=reset_rx_slow +ppm=5600 +revision=B",
      "+test=reset_marker +ppm=-5600 +revision=B"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/lphy_ref.sv",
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
