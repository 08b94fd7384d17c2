source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/stage.tcl
load_stage 5_scan_swap

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}

# CONSTRAINTS
foreach line $sdc_misses {
    lappend faults "constraint matches nothing: $line"
}
# Scan inputs stay open until the chains are stitched, so they are let pass here.
tee -quiet -variable setup_log {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops}
set open_inputs 0
foreach line [split $setup_log "\n"] {
    if {[regexp {^Warning: There (is|are) \d+ (unclocked register|combinational loop|multiple clock)} $line]} {
        lappend faults $line
    } elseif {[regexp {^\s+(\S+)$} $line -> endpoint]} {
        set inst "NULL"
        if {[regexp {^(.+)/SI$} $endpoint -> inst_name]} {
            set inst [$block findInst $inst_name]
        }
        if {$inst ne "NULL" && [[$inst findITerm SI] getNet] eq "NULL"} {
            incr open_inputs
        } else {
            lappend faults "unconstrained endpoint $endpoint"
        }
    }
}
puts "CHECK $open_inputs open scan inputs left for stitching"

# PARTITIONS
set geometry [floorplan_geometry]
dict with geometry {}
set previous_x -1
foreach k {0 1 2 3 4 5 6 7} {
    set inst [$block findInst u_pair$k]
    set box [$inst getBBox]
    set x0 [expr {double([$box xMin]) / $dbu}]
    set x1 [expr {double([$box xMax]) / $dbu}]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "u_pair$k is not fixed"
    }
    if {[$inst getOrient] ne "R0"} {
        lappend faults "u_pair$k is not in R0"
    }
    if {$x0 <= $previous_x} {
        lappend faults "u_pair$k is not east of u_pair[expr {$k - 1}]"
    }
    if {($k < 4 && $x1 > $notch_x0) || ($k >= 4 && $x0 < $notch_x1)} {
        lappend faults "u_pair$k is on the wrong side of the notch"
    }
    set previous_x $x1
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < [$box xMax] && [$row_box xMax] > [$box xMin] && [$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin]} {
            lappend faults "row [$row getName] runs under u_pair$k"
            break
        }
    }
}

# NOTCH
set notch [list [expr {round($notch_x0 * $dbu)}] 0 [expr {round($notch_x1 * $dbu)}] [expr {round($notch_height * $dbu)}]]
proc in_notch {box} {
    lassign $::notch x0 y0 x1 y1
    return [expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}
foreach row [$block getRows] {
    if {[in_notch [$row getBBox]]} {
        lappend faults "row [$row getName] lies in the notch"
    }
}
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[in_notch $box]} {
                lappend faults "supply shape of [$net getName] in the notch"
                break
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[in_notch $box]} {
                lappend faults "pin [$bterm getName] in the notch"
            }
        }
    }
}

# SUPPLIES
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend faults "power grid $net: $message"
    }
}

if {[llength $faults] > 0} {
    foreach fault $faults {
        puts "CHECK $fault"
    }
    error "[llength $faults] checks failed before global placement"
}

# PLACEMENT
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
report_stage 6_global_place
report_hard_paths 6_global_place

save_stage 6_global_place
