source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/stage.tcl
load_stage 4_power

set db [ord::get_db]
set block [ord::get_db_block]
set enable_net [[$block findBTerm $scan_enable] getNet]

# SWAP TO SCAN FLOPS
# The scan twin has two more pins, so each flop is made anew under its own
# name. SI stays open until the chains are stitched after placement.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    foreach {plain scan} $scan_swaps {
        if {![regexp "^${plain}_ASAP7_75t_(\\w+)\$" $master_name -> vt]} {
            continue
        }
        set name [$inst getName]
        set nets [dict create]
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set twin [odb::dbInst_create $block [$db findMaster ${scan}_ASAP7_75t_$vt] $name]
        dict for {pin net} $nets {
            [$twin findITerm $pin] connect $net
        }
        [$twin findITerm SE] connect $enable_net
        incr swapped
    }
}
global_connect

# The reset synchronizer's asynchronous-reset flops have no scan twin and
# stay out of the chains.
set left {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^DFF} $master_name]} {
        lappend left "[$inst getName] ($master_name)"
    }
}
puts "SCAN swapped $swapped flops, [llength $left] left out"
foreach entry $left {
    puts "SCAN left out: $entry"
    if {![string match *DFFASRHQN* $entry]} {
        error "a plain flop has no scan twin in the swap list: $entry"
    }
}

save_stage 5_scan_swap
