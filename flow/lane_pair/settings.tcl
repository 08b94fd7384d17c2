# DESIGN
set design lane_pair
set run_dir $::env(RUN_DIR)
set report_dir $run_dir/reports

# LIBRARIES
set site asap7sc7p5t
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* *_ASAP7_75t_R}

# FLOORPLAN
# The core is sized for 52% at the final layout, with 20% of growth from the
# tree, repair and legalization on top of the scan netlist. The cells grew by
# 24% in the layout of 2026-12-20, which left 53.1% with the 15% first planned.
set target_utilization 0.52
set growth_factor 1.20
set spare_share 0.02
set die_width_first 48.0
set core_margin 1.08                     ;# 4 rows, 20 sites
set die_step_x 0.432                     ;# sites and M5 tracks
set die_step_y 2.16                      ;# rows and M4 tracks
set signal_layers M2-M5
set clock_layers M4-M5

# MACROS
set sram_master fakeregfile_64x64
set sram_halo_x 3.24                      ;# room for the pin escapes on the outer edges
set sram_halo_y 1.08
set sram_y_share 0.5                     ;# height of the SRAM centre in the core

# TAPS
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# PINS
set pin_layer M5
set pin_track 0.048
set pin_width 0.024
set pin_depth 0.24
set lane_buses_north {tx_type tx_word lane_on precode_en rx_type rx_word rx_fill rx_reading rx_empty deskew_fail lane_status}
set lane_buses_south {pipe_tx_data pipe_tx_elecidle pipe_tx_powerdown pipe_rx_valid pipe_rx_data}
set centre_ports {clk_core rst_core_n clk_rx rst_rx_n}
set scan_ports {scan_en test_mode scan_in scan_out}

# POWER
set rail_width 0.018
set rail_pitch 0.54
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 2.976
set strap_offset 1.5

# SCAN
set scan_swaps {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
}
set scan_enable scan_en
set scan_chains {
    0 clk_core
    1 clk_core
    2 clk_rx
}
set max_chain_length 1000
set scan_band 2.16                       ;# height of one serpentine pass

# GLOBAL PLACEMENT
set place_density 0.60

# SPARES
set spare_grid 24.0
set spare_gates {NAND2x1 NAND2x1 NOR2x1 NOR2x1 INVx1 INVx1 AO21x1 OA21x2}
set spare_vt L
set spare_dense_margin 6.0               ;# extra groups this far north of each SRAM

# REPAIR
set max_fanout 32

# TIMING
set path_count 20
set setup_goal -50                       ;# ps, 5% of the period

# CLOCK TREE
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set sram_clock_pins {wclk rclk}

# TIMING REPAIR
# Flat timing at the top reads hold 4 to 6 ps worse than the block alone.
set setup_margin 10
set hold_margin 20

# GLOBAL ROUTE
# The vertical layers carry the SRAM pins' escapes along their edges and get
# a lighter derating.
set route_adjustments {M2 0.20 M3 0.10 M4 0.20 M5 0.10}
set congestion_iterations 100

# DETAILED ROUTE
set bottom_layer M2
set top_layer M5

# FILL
# Each threshold flavour has its own implant and needs its own fillers.
set filler_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL
    FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R}
