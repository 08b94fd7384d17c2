source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/stage.tcl
load_stage 8_scan_stitch

# PORT BUFFERS
# Every switching port gets a buffer of its own, so the top sees one small
# pin load and the partition one known driver.
buffer_ports -inputs -outputs

# ELECTRICAL REPAIR
# The fan-out bound also gives the scan enable its buffer tree.
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
repair_design
report_net -digits 1 $scan_enable

save_stage 9_repair
