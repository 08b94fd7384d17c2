source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/stage.tcl
set clock_tree_built 1
load_stage 12_global_route

# ROUTING
set_thread_count $::env(ROUTE_THREADS)
set_routing_layers -signal $route_layers -clock $clock_layers
file mkdir $report_dir
set drc_report $report_dir/13_detail_route.drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -verbose 1

# The router leaves its last markers in the report. Any marker stops the
# stage, because the sign-off allows none.
set markers 0
if {[file exists $drc_report]} {
    set file [open $drc_report]
    foreach line [split [read $file] "\n"] {
        if {[string match "violation type*" $line]} {
            incr markers
        }
    }
    close $file
}
puts "ROUTE $markers router markers"
if {$markers > 0} {
    error "$markers router markers left, see $drc_report"
}

save_stage 13_detail_route
