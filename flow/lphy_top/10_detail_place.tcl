source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/stage.tcl
load_stage 9_repair

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

# TIMING
estimate_parasitics -placement
report_stage 10_detail_place
report_hard_paths 10_detail_place

# With the chains stitched, every endpoint must now be constrained.
tee -quiet -variable setup_log {check_setup -verbose -unconstrained_endpoints}
puts -nonewline $setup_log
if {[regexp {There (is|are) (\d+) unconstrained} $setup_log -> verb count]} {
    error "$count unconstrained endpoints after scan stitching"
}

save_stage 10_detail_place
