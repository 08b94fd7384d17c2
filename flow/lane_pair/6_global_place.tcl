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

# MACROS
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    lappend macros $inst
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name leaves the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
        lappend faults "macro $name is off the manufacturing grid"
    }
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < [$box xMax] && [$row_box xMax] > [$box xMin] && [$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin]} {
            lappend faults "row [$row getName] runs under macro $name"
            break
        }
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$a xMax] > [$b xMin] && [$a yMin] < [$b yMax] && [$a yMax] > [$b yMin]} {
            lappend faults "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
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

save_stage 6_global_place
