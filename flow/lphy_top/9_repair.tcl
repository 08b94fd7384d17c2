source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/stage.tcl
load_stage 8_scan_stitch

# PORT BUFFERS
# Sign-off wants a buffer at every port that switches. The PHY buffers land
# in the south strip, straight under the partition pins.
estimate_parasitics -placement
buffer_ports

# ELECTRICAL REPAIR
# The fan-out bound also gives the scan enable its buffer tree.
set_max_fanout $max_fanout [current_design]
repair_design
report_net -digits 1 $scan_enable

# SETUP REPAIR
# The wire buffers that repair_design leaves on the long top-level nets are
# the smallest that meet slew. Setup repair sizes and rebuffers those that
# time badly, keeping the logic and its pins as synthesis left them.
repair_timing -setup -skip_pin_swap

save_stage 9_repair
