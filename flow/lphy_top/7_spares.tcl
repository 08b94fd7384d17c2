source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/stage.tcl
load_stage 6_global_place

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set geometry [floorplan_geometry]
dict with geometry {}
set m $core_margin
set core_x1 [expr {$die_width - $m}]
set core_y1 [expr {$die_height - $m}]
set partition_y1 [expr {$partition_y + $partition_height}]

# AREA TO MEET
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}

# GROUP SITES
# Grids in the north strip and above the notch, one column down every
# channel and gap, one row along the south strip.
proc spread {x0 x1 pitch} {
    set count [expr {max(1, int(ceil(($x1 - $x0) / $pitch)))}]
    set step [expr {($x1 - $x0) / $count}]
    set positions {}
    for {set i 0} {$i < $count} {incr i} {
        lappend positions [expr {$x0 + ($i + 0.5) * $step}]
    }
    return $positions
}
set sites {}
foreach y [spread $partition_y1 $core_y1 $spare_grid] {
    foreach x [spread $m $core_x1 $spare_grid] {
        lappend sites [list $x $y]
    }
}
foreach y [spread [expr {$notch_height + $m}] $partition_y1 $spare_grid] {
    foreach x [spread $notch_x0 $notch_x1 $spare_grid] {
        lappend sites [list $x $y]
    }
}

# Gaps between the die edge, the partitions and the notch, west to east.
set edges [list $m]
foreach x $partition_xs {
    lappend edges $x [expr {$x + $partition_width}]
}
lappend edges $core_x1
set edges [linsert $edges 9 $notch_x0 $notch_x1]
foreach {x0 x1} $edges {
    foreach y [spread $partition_y $partition_y1 $spare_column_step] {
        lappend sites [list [expr {($x0 + $x1) / 2}] $y]
    }
}
foreach {x0 x1} [list $m $notch_x0 $notch_x1 $core_x1] {
    foreach x [spread $x0 $x1 $spare_column_step] {
        lappend sites [list $x [expr {($m + $partition_y) / 2}]]
    }
}

# Revision B lands in the beat-accept control, so it gets a ring of extra
# groups around the ready register.
set ready ""
foreach inst [$block getInsts] {
    if {[string match $beat_accept_register [$inst getName]]} {
        set ready $inst
    }
}
if {$ready eq ""} {
    error "no instance matches $beat_accept_register"
}
set box [$ready getBBox]
set ready_x [expr {double([$box xMin]) / $dbu}]
set ready_y [expr {double([$box yMin]) / $dbu}]
foreach {dx dy} {-1 0 1 0 0 -1 0 1} {
    lappend sites [list [expr {$ready_x + $dx * $beat_accept_radius}] [expr {$ready_y + $dy * $beat_accept_radius}]]
}
puts [format "SPARES beat-accept register %s at (%.1f, %.1f)" [$ready getName] $ready_x $ready_y]

# GROUP CONTENT
proc master_area {name} {
    set master [[ord::get_db] findMaster $name]
    return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}
set flop_master SDFHx1_ASAP7_75t_$spare_vt
set set_area 0.0
foreach gate $spare_gates {
    set set_area [expr {$set_area + [master_area ${gate}_ASAP7_75t_$spare_vt]}]
}
set fixed_area [expr {[llength $sites] * ([master_area TIEHIx1_ASAP7_75t_$spare_vt] \
    + [master_area TIELOx1_ASAP7_75t_$spare_vt] + [master_area $flop_master])}]
set needed [expr {$spare_share * $cell_area}]
set gate_sets [expr {max(1, int(ceil(($needed - $fixed_area) / ($set_area * [llength $sites]))))}]

set clock_net [[$block findBTerm clk_core] getNet]
set enable_net [[$block findBTerm $scan_enable] getNet]

proc add_cell {master name x y} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {int($x * $::dbu)}] [expr {int($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# SPARE GROUPS
set spare_area 0.0
set spare_gates_placed {}
set group 0
foreach site $sites {
    lassign $site x y
    set x [expr {max($m, min($x - 1.5, $core_x1 - 4.0))}]
    set y [expr {max($m, min($y - 0.5, $core_y1 - 1.5))}]
    set prefix spare_$group

    set low [add_cell TIELOx1_ASAP7_75t_$spare_vt ${prefix}_tie_low $x $y]
    set high [add_cell TIEHIx1_ASAP7_75t_$spare_vt ${prefix}_tie_high [expr {$x + 0.2}] $y]
    set low_net [odb::dbNet_create $block ${prefix}_low]
    [$low findITerm L] connect $low_net
    lappend spare_gates_placed $low $high
    set spare_area [expr {$spare_area + [master_area TIELOx1_ASAP7_75t_$spare_vt] + [master_area TIEHIx1_ASAP7_75t_$spare_vt]}]

    set index 0
    for {set copy 0} {$copy < $gate_sets} {incr copy} {
        foreach gate $spare_gates {
            set master ${gate}_ASAP7_75t_$spare_vt
            set inst [add_cell $master ${prefix}_gate_$index [expr {$x + 0.4 * ($index % 8)}] [expr {$y + 0.27 * (1 + $index / 8)}]]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $low_net
                }
            }
            lappend spare_gates_placed $inst
            set spare_area [expr {$spare_area + [master_area $master]}]
            incr index
        }
    }

    # Spare flops stay free: they join the tree and the chains.
    set flop [add_cell $flop_master ${prefix}_flop [expr {$x + 1.0}] [expr {$y - 0.27}]]
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm D] connect $low_net
    [$flop findITerm SE] connect $enable_net
    set spare_area [expr {$spare_area + [master_area $flop_master]}]
    incr group
}
global_connect

set spare_names [lmap inst $spare_gates_placed {$inst getName}]
set_dont_touch [get_cells $spare_names]

# SPACING
set widest 0.0
foreach site $sites {
    set nearest 1e9
    foreach other $sites {
        if {$other ne $site} {
            set distance [expr {hypot([lindex $site 0] - [lindex $other 0], [lindex $site 1] - [lindex $other 1])}]
            set nearest [expr {min($nearest, $distance)}]
        }
    }
    set widest [expr {max($widest, $nearest)}]
}

puts [format "SPARES %d groups, %.1f um2 against %.1f um2 needed (%.2f%% of %.1f um2), nearest groups at most %.1f um apart" \
    $group $spare_area $needed [expr {100.0 * $spare_area / $cell_area}] $cell_area $widest]
if {$spare_area < $needed} {
    error "spare cells cover less than [expr {100 * $spare_share}]% of the cell area"
}
if {$widest > 36.0} {
    error "a spare group lies $widest um from its nearest neighbour"
}

save_stage 7_spares
