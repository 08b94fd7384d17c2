source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/stage.tcl
set clock_tree_built 1
load_stage 13_detail_route

# FILLER CELLS
# Each threshold flavour has its own implant and needs its own fillers.
filler_placement $filler_cells
global_connect
check_placement -verbose

save_stage 14_fill
