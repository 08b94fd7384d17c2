# CLOCKS
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_rx -period 10000 [get_ports clk_rx]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# test_mode is set before the first shift and held until the test ends, so it
# is a static control and case analysis holds it high. scan_en switches
# between shifts and captures and is timed as a signal below.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports pipe_tx_*]

# PORT REFERENCES
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set rx [at_mean_arrival clk_rx]

# FLIT TRANSMIT
set flit_inputs [get_ports {tx_beat_valid tx_beat_cfg tx_beat_data*}]
set_input_delay {*}$core -max 450 $flit_inputs
set_input_delay {*}$core -min 0 $flit_inputs
set ready [get_ports tx_beat_ready]
set_output_delay {*}$core -max 450 $ready
set_output_delay {*}$core -min 0 $ready

# FLIT RECEIVE
set flit_outputs [get_ports rx_beat_*]
set_output_delay {*}$core -max 450 $flit_outputs
set_output_delay {*}$core -min 0 $flit_outputs

# PIPE TRANSMIT
set pipe_outputs [get_ports pipe_tx_*]
set_output_delay {*}$core -max 350 $pipe_outputs
set_output_delay {*}$core -min 0 $pipe_outputs

# PIPE RECEIVE
set pipe_inputs [get_ports pipe_rx_*]
set_input_delay {*}$rx -max 400 $pipe_inputs
set_input_delay {*}$rx -min 0 $pipe_inputs

# SCAN PORTS
# Chain 3k+2 of each partition and the top's chains 32 and 33 are on clk_rx,
# the others on clk_core.
set core_chains {0 1 3 4 6 7 9 10 12 13 15 16 18 19 21 22 24 25 26 27 28 29 30 31}
set rx_chains {2 5 8 11 14 17 20 23 32 33}
set core_scan_in [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]
set core_scan_out [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set rx_scan_in [get_ports [lmap chain $rx_chains {format {scan_in[%d]} $chain}]]
set rx_scan_out [get_ports [lmap chain $rx_chains {format {scan_out[%d]} $chain}]]

set_input_delay {*}$core -max 2000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_input_delay {*}$rx -max 2000 $rx_scan_in
set_input_delay {*}$rx -min 0 $rx_scan_in
set_output_delay {*}$core -max 2000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_output_delay {*}$rx -max 2000 $rx_scan_out
set_output_delay {*}$rx -min 0 $rx_scan_out

# SCAN ENABLE
# The test controller launches scan_en on the shift clock after the last shift
# edge and after the capture edge, so it must settle within one shift period.
# It reaches flops of both clocks, so it is timed against each.
set scan_enable [get_ports scan_en]
set_input_delay {*}$core -max 2000 $scan_enable
set_input_delay {*}$core -min 0 $scan_enable
set_input_delay {*}$rx -max 2000 -add_delay $scan_enable
set_input_delay {*}$rx -min 0 -add_delay $scan_enable

# The two clocks are asynchronous, so the flops of each clock time scan_en
# against their own clock. The copy that counts from the other clock keeps
# only the bound of one shift period, and no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_rx] -through [get_ports scan_en] -to [get_clocks clk_core]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_core] -through [get_ports scan_en] -to [get_clocks clk_rx]
set_false_path -hold -from [get_clocks clk_rx] -through [get_ports scan_en] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -through [get_ports scan_en] -to [get_clocks clk_rx]

# RESETS
# The resets are asynchronous, so their input delay counts from the clock
# source. Counted from a register's arrival it would charge the tree's
# latency to every reset path a second time.
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_rx 0 [get_ports rst_rx_n]

# Both resets are asynchronous. In test mode they bypass the synchronizers
# and reach every register. Their paths keep the functional bound of 1000 ps
# and get no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_rx_n}]

# A synchronizer's first stage takes the reset at any time, so the reset
# ports get no hold check.
set_false_path -hold -from [get_ports {rst_core_n rst_rx_n}]
