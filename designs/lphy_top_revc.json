{
  "top": "lphy_top",
  "files": [
    "build/revc/lphy_top/rtl/lphy_pkg.sv",
    "build/revc/lphy_top/rtl/clock_gate.sv",
    "build/revc/lphy_top/rtl/sync_bit.sv",
    "build/revc/lphy_top/rtl/reset_sync.sv",
    "build/revc/lphy_top/rtl/scramble_map.sv",
    "build/revc/lphy_top/rtl/eb_ram.sv",
    "build/revc/lphy_top/rtl/lane_tx.sv",
    "build/revc/lphy_top/rtl/lane_rx.sv",
    "build/revc/lphy_top/rtl/lane_rd.sv",
    "build/revc/lphy_top/rtl/lane_status.sv",
    "build/revc/lphy_top/rtl/lane_pair.sv",
    "build/revc/lphy_top/rtl/tx_gearbox.sv",
    "build/revc/lphy_top/rtl/rx_destripe.sv",
    "build/revc/lphy_top/rtl/deskew_ctrl.sv",
    "build/revc/lphy_top/rtl/l0p_ctrl.sv",
    "build/revc/lphy_top/rtl/lphy_top.sv"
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
      "build/revc/lphy_top/model/lphy_ref.sv",
      "build/revc/lphy_top/tb/link_model.sv",
      "build/revc/lphy_top/tb/lphy_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +revision=C",
      "+test=cfg_gaps +revision=C",
      "+test=width +revision=C",
      "+test=skp_corrupt +ppm=5600 +revision=C",
      "+test=reset_rx +revision=C",
      "+test=status_saturated +revision=C",
      "+test=precode +revision=C",
      "+test=width +seed=2 +ppm=-5600 +revision=C",
      "+test=width +seed=3 +ppm=5600 +revision=C",
      "+test=reset_rx_slow +ppm=5600 +revision=C",
      "+test=reset_marker +ppm=-5600 +revision=C",
      "+test=reset_rx +ppm=-5600 +revision=C"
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
