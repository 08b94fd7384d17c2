source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/stage.tcl
load_stage 10_detail_place

set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $report_dir

# TREES
# The tree builder reads each partition's insertion delay from the clock tree
# paths of its timing view and reaches the partition's clock pins that much
# earlier than the top's own registers. On clk_rx that puts the PIPE receive
# flops level with the partitions' receive registers.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew

# PARTITION CLOCK DELAY
# The tree reaches the partitions' clk_core registers about 28 ps (SS) and
# 14 ps (FF) ahead of the top's own, most of which sit behind clock gates.
# One buffer at each partition's clk_core pin brings them level, so that
# partition outputs need no hold cells and the mean arrival that the port
# budgets count from is the same in flat timing as at the top.
foreach k {0 1 2 3 4 5 6 7} {
    insert_buffer -buffer_cell $partition_clock_delay -load_pins [get_pins u_pair$k/clk_core] \
        -buffer_name partition_clock_delay_$k -net_name partition_clock_delay_$k
}

# PORT BUDGETS AFTER THE TREE
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use_cells
estimate_parasitics -placement
report_clock_skew -digits 1 > $report_dir/11_cts.skew.rpt
report_clock_latency -include_internal_latency -digits 1 >> $report_dir/11_cts.skew.rpt
report_partition_arrivals 11_cts_tree

# TIMING REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap

# The kit's delay cells mend a hold miss in a fraction of the cells that
# buffers would take, so they are freed for hold repair alone.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

# CHECKS
estimate_parasitics -placement
report_stage 11_cts
report_hard_paths 11_cts
report_partition_arrivals 11_cts
set outside [check_port_registers 11_cts]
set bare [check_port_buffers]
if {$outside > 0 || $bare > 0} {
    error "$outside port registers outside $clock_skew_goal ps of the mean, $bare ports without a buffer"
}

save_stage 11_cts
