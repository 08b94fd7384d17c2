source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/stage.tcl
set clock_tree_built 1
read_libraries
read_db $::env(ECO_BASE)
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
    source $::env(PNR_HOOKS)
}
read_constraints
set_dont_use $::dont_use_cells
read_spef $::env(ECO_BASE_DIR)/final_FF.spef

set block [ord::get_db_block]
file mkdir $report_dir
set eco_report [open $report_dir/eco_port_hold.rpt w]

proc report {line} {
    puts $line
    puts $::eco_report $line
}

# PIPE RECEIVE INPUTS
# The sign-off constraints take the PHY's receive clock at the register
# nearest the mean clk_rx arrival, and flat timing at the mean of every
# register of the chip, both later than the reference that the flow's
# constraints gave the repair. The receive flops at the late leaves east of
# the notch kept 1 ps of hold at FF in the sign-off and lost 2.4 ps flat. Each
# receive flop below the port margin at FF gets a delay cell at its D pin,
# one round at a time, timed with the sign-off constraints at FF alone, as
# the sign-off times it: with both corners loaded the reference register is
# another, and no flop read short. The paths have over 300 ps of setup at SS.
set port_hold_margin 12                  ;# ps at FF, beyond the hold uncertainty
# Flat timing read the receive flops 3.6 ps worse than the sign-off, so the
# extracted result keeps at least this floor.
set port_hold_floor 8                    ;# ps at FF, after extraction
set port_hold_delay HB1xp67_ASAP7_75t_L
set port_hold_rounds 3
unset_dont_use $port_hold_delay

proc short_pins {{margin ""}} {
    if {$margin eq ""} {
        set margin $::port_hold_margin
    }
    set short {}
    foreach pin [get_pins {rx_data_q*/D rx_valid_q*/D}] {
        foreach path [find_timing_paths -to $pin -path_delay min] {
            set slack [get_property $path slack]
            if {$slack < $margin} {
                lappend short [list $pin $slack]
            }
        }
    }
    return $short
}

set_thread_count $::env(ROUTE_THREADS)
set_routing_layers -signal $route_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
global_route -start_incremental

set added {}
for {set round 1} {$round <= $port_hold_rounds} {incr round} {
    set short [short_pins]
    report [format "HOLD round %d: %d receive flops under %.1f ps at FF" $round [llength $short] $port_hold_margin]
    if {[llength $short] == 0} {
        break
    }
    foreach entry $short {
        lassign $entry pin slack
        set index [llength $added]
        set name [get_full_name $pin]
        insert_buffer -load_pins $pin -buffer_cell $port_hold_delay \
            -buffer_name port_hold_$index -net_name port_hold_net_$index
        lappend added port_hold_$index
        report [format "HOLD %-28s %6.1f ps, port_hold_%d" $name $slack $index]
    }
}
# The new cells are found by their prefix, because the names may gain a suffix.
set added [lmap inst [$block getInsts] {
    if {[string match port_hold_* [$inst getName]]} { $inst getName } else { continue }
}]
report "HOLD [llength $added] delay cells in the database"
set left [short_pins]
if {[llength $left] > 0} {
    close $eco_report
    error "[llength $left] receive flops still under the port margin after $port_hold_rounds rounds"
}

# PLACEMENT
# Only the new cells move: every other cell is locked while they are
# legalized.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added [$inst getName]] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING
# The nets of each new cell lose their old wires and are routed again on top
# of the rest.
set touched 0
foreach name $added {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr touched
        }
    }
}
report "ROUTE [llength $added] delay cells, $touched nets rerouted"
set congestion_report $report_dir/eco_port_hold.congestion.rpt
file delete $congestion_report
global_route -end_incremental -congestion_report_file $congestion_report
if {[file exists $congestion_report]} {
    error "global route overflow, see $congestion_report"
}

set drc_report $report_dir/eco_port_hold.drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -verbose 1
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
report "ROUTE $markers router markers"
if {$markers > 0} {
    close $eco_report
    error "$markers router markers left, see $drc_report"
}

# FILLER CELLS
filler_placement $filler_cells
global_connect
check_placement -verbose

# The database and DEF are written before extraction, as the flow's final
# stage does.
save_stage final

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $run_dir/final_SS.spef
read_spef $run_dir/final_SS.spef
file copy -force $run_dir/final_SS.spef $run_dir/final_FF.spef
file copy -force $run_dir/final_SS.spef $run_dir/final_TT.spef

foreach entry [short_pins] {
    lassign $entry pin slack
    report [format "HOLD after extraction %-28s %6.1f ps" [get_full_name $pin] $slack]
}
set after [short_pins $port_hold_floor]
report "HOLD after extraction: [llength $after] receive flops under the floor of $port_hold_floor ps at FF"
report_stage eco_port_hold
close $eco_report
if {[llength $after] > 0} {
    error "[llength $after] receive flops under the floor after extraction"
}
