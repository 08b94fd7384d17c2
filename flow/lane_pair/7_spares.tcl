source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/stage.tcl
load_stage 6_global_place

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

# AREA TO MEET
set cell_area 0.0
set macro_boxes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {double([$box xMin]) / $dbu - $sram_halo_x}] [expr {double([$box yMin]) / $dbu - $sram_halo_y}] \
            [expr {double([$box xMax]) / $dbu + $sram_halo_x}] [expr {double([$box yMax]) / $dbu + $sram_halo_y}]]
    } elseif {[$master getType] eq "CORE"} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}

# GROUP SITES
# A regular grid no coarser than the spare pitch, plus one group north of
# each SRAM beside the elastic-buffer read control.
set columns [expr {int(ceil($core_width / $spare_grid))}]
set rows [expr {int(ceil($core_height / $spare_grid))}]
set sites {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        lappend sites [list [expr {$core_x0 + ($column + 0.5) * $core_width / $columns}] \
            [expr {$core_y0 + ($row + 0.5) * $core_height / $rows}]]
    }
}
set sram_top 0.0
foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    lappend sites [list [expr {($x0 + $x1) / 2}] [expr {$y1 + $spare_dense_margin}]]
    set sram_top [expr {max($sram_top, $y1)}]
}

# Sites that fall on an SRAM move out to the side of the core they lie in.
set moved_sites {}
foreach site $sites {
    lassign $site x y
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set x [expr {($x < $core_x0 + $core_width / 2) ? $x0 - 2.0 : $x1 + 2.0}]
        }
    }
    lappend moved_sites [list $x $y]
}
set sites $moved_sites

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
set fixed_area 0.0
foreach site $sites {
    set flops [expr {[lindex $site 1] < $sram_top ? 2 : 1}]
    set fixed_area [expr {$fixed_area + [master_area TIEHIx1_ASAP7_75t_$spare_vt] + [master_area TIELOx1_ASAP7_75t_$spare_vt] \
        + $flops * [master_area $flop_master]}]
}
set needed [expr {$spare_share * $cell_area}]
set gate_sets [expr {max(1, int(ceil(($needed - $fixed_area) / ($set_area * [llength $sites]))))}]

set clock_nets [dict create clk_core [[$block findBTerm clk_core] getNet] clk_rx [[$block findBTerm clk_rx] getNet]]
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
    set x [expr {max($core_x0, min($x - 3.0, $core_x0 + $core_width - 8.0))}]
    set y [expr {max($core_y0, min($y, $core_y0 + $core_height - 1.0))}]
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

    # Spare flops join the tree and the chains like any other flop.
    set domains [list clk_core]
    if {$y < $sram_top} {
        lappend domains clk_rx
    }
    foreach domain $domains {
        set flop [add_cell $flop_master ${prefix}_flop_$domain [expr {$x + 1.0}] [expr {$y - 0.27}]]
        [$flop findITerm CLK] connect [dict get $clock_nets $domain]
        [$flop findITerm D] connect $low_net
        [$flop findITerm SE] connect $enable_net
        set spare_area [expr {$spare_area + [master_area $flop_master]}]
    }
    incr group
}
global_connect

set spare_names {}
foreach inst $spare_gates_placed {
    lappend spare_names [$inst getName]
}
set_dont_touch [get_cells $spare_names]

puts [format "SPARES %d groups, %.1f um2 against %.1f um2 needed (%.2f%% of %.1f um2)" \
    $group $spare_area $needed [expr {100.0 * $spare_area / $cell_area}] $cell_area]
if {$spare_area < $needed} {
    error "spare cells cover less than [expr {100 * $spare_share}]% of the cell area"
}

save_stage 7_spares
