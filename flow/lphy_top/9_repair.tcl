source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/stage.tcl
load_stage 8_scan_stitch

# PORT BUFFERS
# Sign-off wants a buffer at every port that switches. The PHY buffers land
# in the south strip, straight under the partition pins.
estimate_parasitics -placement
buffer_ports

# The data inputs need 30 to 55 ps of hold against their minimum input delay
# of 0, most at SS. Their port buffers become the kit's largest delay cell,
# which covers most of that in the cell that the port needs anyway.
set hold_master [[ord::get_db] findMaster $port_hold_cell]
foreach port [get_ports $port_hold_inputs] {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            $inst swapMaster $hold_master
        }
    }
}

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
