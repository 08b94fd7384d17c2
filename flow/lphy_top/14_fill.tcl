source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/stage.tcl
set clock_tree_built 1
load_stage 13_detail_route

# REPAIR ON EXTRACTED WIRES
# Some long nets behind timing repair's rebuffers read up to 22% more slew
# once extracted than the global-route estimate gave, and hold was left to
# this stage where the estimate was met. Slew and hold are repaired on the
# extracted wires, as an ECO on the routed database: every net whose pins
# change or move loses its wires and is routed again on top of the rest.
set_thread_count $::env(ROUTE_THREADS)
set_routing_layers -signal $route_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef_file $run_dir/14_fill_extracted.spef
write_spef $spef_file
foreach corner {SS FF} {
    read_spef -corner $corner $spef_file
}

set block [ord::get_db_block]
proc net_pins {} {
    set pins [dict create]
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set members {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend members "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation]"
        }
        dict set pins [$net getName] [lsort $members]
    }
    return $pins
}
set before [net_pins]

global_route -start_incremental
repair_design -slew_margin $extracted_slew_margin
unset_dont_use $hold_cells
set_clock_uncertainty -hold [expr {$hold_uncertainty + $extracted_hold_margin}] [all_clocks]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]
set_dont_use $hold_cells
detailed_placement
check_placement -verbose

set changed 0
dict for {name members} [net_pins] {
    if {![dict exists $before $name] || [dict get $before $name] ne $members} {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr changed
    }
}
puts "REPAIR $changed nets changed on the routed database"
global_route -end_incremental

if {$changed > 0} {
    set drc_report $report_dir/14_fill.drc.rpt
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
    puts "ROUTE $markers router markers after the repair"
    if {$markers > 0} {
        error "$markers router markers left, see $drc_report"
    }
}

# FILLER CELLS
# Each threshold flavour has its own implant and needs its own fillers.
filler_placement $filler_cells
global_connect
check_placement -verbose

save_stage 14_fill
