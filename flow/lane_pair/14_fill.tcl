source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/stage.tcl
set clock_tree_built 1
load_stage 13_detail_route

# FILLER CELLS
# Taps stay where they are. Every free site gets a filler, because the
# kit's deck checks wells and implants across whole rows.
filler_placement $filler_cells
global_connect
check_placement -verbose

save_stage 14_fill
