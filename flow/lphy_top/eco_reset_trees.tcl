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
read_spef $::env(ECO_BASE_DIR)/final_SS.spef

set block [ord::get_db_block]
file mkdir $report_dir
set eco_report [open $report_dir/eco_reset_trees.rpt w]

proc report {line} {
    puts $line
    puts $::eco_report $line
}

# RESET TREES
# The reset ports are bounded to every register of the chip by 1 ns. Part
# of that runs inside the partitions behind their reset pins, where the
# partition views time the pins up to 326 ps short of flat timing, so the
# repair buffered the reset nets for slew alone and flat timing missed the
# bound by 7.4 ps. Every inverter and buffer between a reset port and the
# partitions' reset pins below the x3 drive is sized up to it, in its own
# threshold voltage, so that the tree keeps its polarity and its stages
# their ratio. No cell is added, and only the resized cells move.
set reset_ports {rst_core_n rst_rx_n}
set reset_drive 3

proc tree_cells {port} {
    set found {}
    set nets [list [[$::block findBTerm $port] getNet]]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^(INV|BUF)x\d+[a-z]*_ASAP7} $master]} {
                continue
            }
            lappend found $inst
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend nets [$out getNet]
                }
            }
        }
    }
    return $found
}

proc partition_pin_arrival {port} {
    set worst 0.0
    foreach pin [get_pins u_pair*/$port] {
        foreach path [find_timing_paths -through $pin -path_delay max] {
            foreach point [get_property $path points] {
                if {[get_full_name [get_property $point pin]] eq [get_full_name $pin]} {
                    set worst [expr {max($worst, [get_property $point arrival])}]
                }
            }
        }
    }
    return $worst
}

set resized {}
foreach port $reset_ports {
    report [format "RESET %-10s latest arrival at a partition pin %.1f ps at SS before" $port [partition_pin_arrival $port]]
    foreach inst [tree_cells $port] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(INV|BUF)x(\d+)([a-z]*)(_ASAP7_75t_\w+)$} $master -> kind drive suffix vt]} {
            continue
        }
        if {$drive >= $reset_drive} {
            report [format "RESET %-10s %-16s %-22s kept" $port [$inst getName] $master]
            continue
        }
        set target [format "%sx%d%s" $kind $reset_drive $vt]
        if {[get_lib_cells $target] eq ""} {
            close $eco_report
            error "no cell $target for [$inst getName]"
        }
        replace_cell [$inst getName] $target
        lappend resized [$inst getName]
        report [format "RESET %-10s %-16s %-22s to %s" $port [$inst getName] $master $target]
    }
}
if {[llength $resized] == 0} {
    close $eco_report
    error "no reset tree cell below x$reset_drive"
}
foreach port $reset_ports {
    report [format "RESET %-10s latest arrival at a partition pin %.1f ps at SS after sizing, before routing" $port [partition_pin_arrival $port]]
}

set_thread_count $::env(ROUTE_THREADS)
set_routing_layers -signal $route_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
global_route -start_incremental

# PLACEMENT
# Only the resized cells move: every other cell is locked while they are
# legalized.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $resized [$inst getName]] < 0} {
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
# The nets of each resized cell lose their old wires and are routed again on
# top of the rest.
set touched 0
foreach name $resized {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr touched
        }
    }
}
report "ROUTE [llength $resized] resized cells, $touched nets rerouted"
set congestion_report $report_dir/eco_reset_trees.congestion.rpt
file delete $congestion_report
global_route -end_incremental -congestion_report_file $congestion_report
if {[file exists $congestion_report]} {
    error "global route overflow, see $congestion_report"
}

set drc_report $report_dir/eco_reset_trees.drc.rpt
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

foreach port $reset_ports {
    report [format "RESET %-10s latest arrival at a partition pin %.1f ps at SS after extraction" $port [partition_pin_arrival $port]]
}
report_stage eco_reset_trees
close $eco_report
