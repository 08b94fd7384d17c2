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

# The SRAM has only a typical view and gets twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# MODE
# test_mode is set before the first shift and held until the test ends, so it
# is a static control and case analysis holds it high. scan_en switches
# between shifts and captures and is timed as a signal below.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT REFERENCES
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set rx [at_mean_arrival clk_rx]

# TOP-FACING INPUTS
set top_inputs [get_ports {tx_type* tx_word* lane_on* precode_en* deskew_mode deskew_release skp_adjust* deskew_fail* count_clear}]
set_input_delay {*}$core -max 600 $top_inputs
set_input_delay {*}$core -min 0 $top_inputs

# TOP-FACING OUTPUTS
set top_outputs [get_ports {rx_type* rx_word* rx_fill* rx_reading* rx_empty* lane_status*}]
set_output_delay {*}$core -max 500 $top_outputs
set_output_delay {*}$core -min 0 $top_outputs

# PIPE TRANSMIT
set pipe_outputs [get_ports pipe_tx_*]
set_output_delay {*}$core -max 400 $pipe_outputs
set_output_delay {*}$core -min 0 $pipe_outputs

# PIPE RECEIVE
set pipe_inputs [get_ports pipe_rx_*]
set_input_delay {*}$rx -max 450 $pipe_inputs
set_input_delay {*}$rx -min 0 $pipe_inputs

# SCAN PORTS
set core_scan_in [get_ports {scan_in[0] scan_in[1]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1]}]
set rx_scan_in [get_ports {scan_in[2]}]
set rx_scan_out [get_ports {scan_out[2]}]

set_input_delay {*}$core -max 5000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_input_delay {*}$rx -max 5000 $rx_scan_in
set_input_delay {*}$rx -min 0 $rx_scan_in
set_output_delay {*}$core -max 5000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_output_delay {*}$rx -max 5000 $rx_scan_out
set_output_delay {*}$rx -min 0 $rx_scan_out

# SCAN ENABLE
# The test controller launches scan_en on the shift clock after the last shift
# edge and after the capture edge, so it must settle within one shift period.
# It reaches flops of both clocks, so it is timed against each. The pin is
# driven only by the top's distribution of scan_en, so both figures follow
# the top's: the maximum adds the top's 3000 ps to its 2000 ps, and the
# minimum is 30 ps of the 67.2 ps by which the top's distribution reaches every
# partition after the partition's own clocks at FF (at SS 110 ps). Flat timing
# fails when scan_en reaches a partition sooner than this minimum.
set scan_enable [get_ports scan_en]
set_input_delay {*}$core -max 5000 $scan_enable
set_input_delay {*}$core -min 30 $scan_enable
set_input_delay {*}$rx -max 5000 -add_delay $scan_enable
set_input_delay {*}$rx -min 30 -add_delay $scan_enable

# The two clocks are asynchronous, so the flops of each clock time scan_en
# against their own clock. The copy that counts from the other clock keeps
# only the bound of one shift period, and no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_rx] -through [get_ports scan_en] -to [get_clocks clk_core]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_core] -through [get_ports scan_en] -to [get_clocks clk_rx]
set_false_path -hold -from [get_clocks clk_rx] -through [get_ports scan_en] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -through [get_ports scan_en] -to [get_clocks clk_rx]

# RESETS
set_input_delay {*}$core 0 [get_ports rst_core_n]
set_input_delay {*}$rx 0 [get_ports rst_rx_n]

# Both resets are asynchronous. In test mode they bypass the synchronizers
# and reach every register. Their paths keep the functional bound of 1000 ps
# and get no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_rx_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_rx_n}]

# PARTITION NUMBER
set_input_delay {*}$core 0 [get_ports pair_id*]

# pair_id is tied off at the top and never changes. It is bounded like a
# reset instead of being timed against a clock.
set_max_delay 1000 -ignore_clock_latency -from [get_ports pair_id*]
set_false_path -hold -from [get_ports pair_id*]

# CLOCK CROSSINGS
# clk_core and clk_rx stay asynchronous in shift, and no chain crosses
# between them. Paths between them keep their functional bounds and get no
# hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_rx]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_rx] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_rx]
set_false_path -hold -from [get_clocks clk_rx] -to [get_clocks clk_core]

# The write pointer's bits must reach the read side less than a clk_rx period
# apart, or a sample can mix two codes that differ in more than one bit. Their
# synchronizers get 800 ps, which leaves room for clk_rx running 5600 ppm fast.
set_max_delay 800 -ignore_clock_latency -to [get_pins *u_wptr_sync.stage1*/D]
