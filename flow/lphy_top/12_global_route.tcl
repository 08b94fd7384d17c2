source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/stage.tcl
set clock_tree_built 1
load_stage 11_cts

# The router writes a congestion report only where overflow is left, so an
# old one is removed first and any new one stops the stage.
proc check_overflow {report} {
    if {[file exists $report]} {
        error "global route overflow, see $report"
    }
}
set first_report $report_dir/12_global_route.congestion.rpt
set final_report $report_dir/12_global_route.incremental.rpt
file mkdir $report_dir
file delete $first_report $final_report

# ROUTING
set_routing_layers -signal $route_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $congestion_iterations -congestion_report_file $first_report -verbose
check_overflow $first_report

# REPAIR ON ROUTED WIRES
estimate_parasitics -global_routing
report_stage 12_global_route_before_repair
global_route -start_incremental

# Slews grow from the global-route estimate to the extracted wires, by up to
# 9% on the long nets from the partitions to the north strip, so repair keeps
# a margin in hand.
repair_design -slew_margin $route_slew_margin
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap

# Timing repair rebuffers without looking at slew limits: one of its
# inverters was left at the end of a 135 um wire, so the slew repair runs
# again behind it.
repair_design -slew_margin $route_slew_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $final_report
check_overflow $final_report

# CHECKS
estimate_parasitics -global_routing
report_stage 12_global_route
report_hard_paths 12_global_route
if {[check_port_buffers] > 0} {
    error "ports without a buffer after repair"
}

save_stage 12_global_route
