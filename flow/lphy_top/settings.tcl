# DESIGN
set design lphy_top
set run_dir $::env(RUN_DIR)
set report_dir $run_dir/reports

# LIBRARIES
set site asap7sc7p5t
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* *_ASAP7_75t_R}

# FLOORPLAN
set partition_master lane_pair
set channel 8.0                          ;# limit 12
set edge_gap 5.75                        ;# die edge to the outer partitions
set south_strip 6.0
set north_strip 28.4
set north_margin 4.0
set notch_width_share 0.125
set notch_height_share 0.4
set core_margin 1.08                     ;# 4 rows, 20 sites
set die_step_x 0.432                     ;# sites and M5 tracks
set die_step_y 2.16                      ;# rows and M4 tracks
set signal_layers M1-M7
set clock_layers M5-M7                    ;# trunks; nets at the sinks take the signal layers

# TAPS
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set partition_halo 0.54

# PINS
set pin_layer M5
set pin_track 0.048
set pin_width 0.024
set pin_depth 0.24
set lane_pin_step 3                      ;# tracks, 0.144 um
set centre_pin_step 20                   ;# tracks, 0.96 um

# POWER
set rail_width 0.018
set rail_pitch 0.54
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 2.976
set m5_offset 1.5
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m7_width 0.544
set m7_pitch 10.8
set mesh_width 2.0                       ;# M8 and M9, the widest the deck allows
set mesh_spacing 1.125
set mesh_pitch 6.25                      ;# eight to the bump pitch of 50 um
set mesh_offset 1.052                    ;# two whole straps under every bump pad

# SCAN
set scan_swaps {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
}
set scan_enable scan_en
set top_core_chains {24 25 26 27 28 29 30 31}
set top_rx_chains {32 33}                 ;# the PIPE receive capture flops
set max_chain_length 1000
set scan_band 2.16                       ;# height of one serpentine pass

# GLOBAL PLACEMENT
set place_density 0.60

# SPARES
set spare_grid 24.0
set spare_column_step 30.0               ;# channels and south strip, limit 36
set spare_gates {NAND2x1 NAND2x1 NOR2x1 NOR2x1 INVx1 INVx1 AO21x1 OA21x2}
set spare_vt L
set spare_share 0.02
set beat_accept_register {u_tx_gearbox.ready_q$*}
set beat_accept_radius 12.0

# TIMING
set path_count 20
set setup_goal -50                       ;# ps, 5% of the period

# REPAIR
set max_fanout 32
set port_hold_cell HB4xp67_ASAP7_75t_L
set port_hold_inputs {pipe_rx_data* pipe_rx_valid* tx_beat_data*}

# HARD PATHS
# Named groups of paths that are reported on their own after each placement.
set hard_paths {
    beat_accept   {-from {tx_beat_valid tx_beat_cfg} -to {u_tx_gearbox.ready_q* u_tx_gearbox.ready_copy_q* u_tx_gearbox.taken_copy_q*}}
    fold_lane0    {-to {u_tx_gearbox.g_lane\[0\].data_q*}}
    unfold_lane0  {-from {u_rx_destripe.g_lane\[0\].data_q*}}
}

# CLOCK TREE
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_max_skew 30                    ;# ps, tree and routing reserve
set clock_skew_goal 30                   ;# ps from the mean, at port registers
set partition_clocks {clk_core clk_rx}
set partition_clock_delay BUFx12_ASAP7_75t_L   ;# clk_core pins, about 30 ps at SS

# TIMING REPAIR
set route_slew_margin 15                 ;# percent, global route to extraction
set extracted_slew_margin 3              ;# percent, extraction to sign-off
set setup_margin 10
# The estimates before extraction read hold on the port inputs up to 40 ps
# worse than the extracted wires. Hold is mended to zero after the tree, and
# its margin is kept on the extracted wires of the routed database, not at
# global route, where repair took six cells for every endpoint it mended.
# Repair pads endpoints that meet hold narrowly with a guard band of its own
# unless the margin is just below zero, so every repair runs at that margin,
# and the last one takes its margin as hold uncertainty instead.
set hold_margin -0.01
set hold_uncertainty 8                   ;# ps, as in the SDC
set extracted_hold_margin 5
# The port inputs need 35 to 55 ps of hold at SS. The two larger delay cells
# do that in one or two cells where the smallest took four.
set hold_cells {HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_buffer_percent 40

# GLOBAL ROUTE
# The horizontal layers carry the wires from the partitions' north pin rows
# into the north strip. The first gcells above those rows overflowed by a
# track on these layers with 5 to 20% derating.
set route_layers M2-M7                    ;# M1 is left to the cells' pins
set route_adjustments {M2 0.0 M3 0.05 M4 0.0 M5 0.05 M6 0.0 M7 0.05}
set congestion_iterations 100

# DETAILED ROUTE
set bottom_layer M2
set top_layer M7

# FILL
set filler_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL
    FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R}
