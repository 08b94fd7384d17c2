{
  "top": "lane_pair",
  "files": [
    "build/revb/rtl/lphy_pkg.sv",
    "build/revb/rtl/clock_gate.sv",
    "build/revb/rtl/sync_bit.sv",
    "build/revb/rtl/reset_sync.sv",
    "build/revb/rtl/scramble_map.sv",
    "build/revb/rtl/eb_ram.sv",
    "build/revb/rtl/lane_tx.sv",
    "build/revb/rtl/lane_rx.sv",
    "build/revb/rtl/lane_rd.sv",
    "build/revb/rtl/lane_status.sv",
    "build/revb/rtl/lane_pair.sv"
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
      "rtl/tx_gearbox.sv",
      "rtl/rx_destripe.sv",
      "rtl/deskew_ctrl.sv",
      "rtl/l0p_ctrl.sv",
      "rtl/lphy_top.sv",
      "model/lphy_ref.sv",
      "tb/link_model.sv",
      "tb/lphy_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=cfg_gaps",
      "+test=width",
      "+test=skp_corrupt +ppm=5600",
      "+test=reset_core",
      "+test=reset_rx",
      "+test=status_saturated",
      "+test=precode",
      "+test=width +seed=2 +ppm=-5600",
      "+test=width +seed=3 +ppm=5600",
      "+test=reset_rx_slow +ppm=5600",
      "+test=reset_marker +ppm=-5600"
    ],
    "instance": "dut.u_pair0"
  },
  "spec": "doc/plan.rst",
  "model": "model/lphy_ref.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "flow/sdc/lane_pair.func.sdc"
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
