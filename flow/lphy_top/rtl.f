rtl/lphy_pkg.sv
rtl/clock_gate.sv
rtl/reset_sync.sv
rtl/tx_gearbox.sv
rtl/rx_destripe.sv
rtl/deskew_ctrl.sv
rtl/l0p_ctrl.sv
rtl/lane_pair.sv
rtl/lphy_top.sv
