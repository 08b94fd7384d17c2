rtl/lphy_pkg.sv
rtl/clock_gate.sv
rtl/sync_bit.sv
rtl/reset_sync.sv
rtl/scramble_map.sv
rtl/eb_ram.sv
rtl/lane_tx.sv
rtl/lane_rx.sv
rtl/lane_rd.sv
rtl/lane_status.sv
rtl/lane_pair.sv
