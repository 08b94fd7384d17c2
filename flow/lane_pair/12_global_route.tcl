source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/stage.tcl
set clock_tree_built 1
load_stage 11_cts

# ROUTING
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

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $congestion_iterations -congestion_report_file $first_report -verbose
check_overflow $first_report

# REPAIR ON ROUTED WIRES
estimate_parasitics -global_routing
report_stage 12_global_route_before_repair
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $final_report
check_overflow $final_report

estimate_parasitics -global_routing
report_stage 12_global_route
save_stage 12_global_route
