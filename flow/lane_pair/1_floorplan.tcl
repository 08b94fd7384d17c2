source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/stage.tcl

read_libraries
read_verilog $::env(NETLIST)
link_design $design
read_constraints
set_dont_use $dont_use_cells

# MEASURED AREA
# Every plain flop becomes its scan twin after the floorplan, so the core is
# sized for the scan netlist.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set sram_area 0.0
set scan_extra 0.0
set db [ord::get_db]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    foreach {plain scan} $scan_swaps {
        if {[regexp "^${plain}_ASAP7_75t_(\\w+)\$" [$master getName] -> vt]} {
            set twin [$db findMaster ${scan}_ASAP7_75t_$vt]
            set scan_extra [expr {$scan_extra + double([$twin getWidth] - [$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
    }
}
set scan_area [expr {$cell_area + $scan_extra}]
set spare_area [expr {$spare_share * $scan_area}]

# CORE SIZE
# Taps depend on the height, so the height is found in a few rounds.
set tap_master_db [$db findMaster $tap_master]
set tap_area [expr {double([$tap_master_db getWidth]) * [$tap_master_db getHeight] / $dbu / $dbu}]
set row_height [expr {double([[$db findMaster $tap_master] getHeight]) / $dbu}]
set die_width [expr {floor($die_width_first / $die_step_x) * $die_step_x}]
set core_width [expr {$die_width - 2 * $core_margin}]
set tap_total 0.0
for {set round 0} {$round < 4} {incr round} {
    set core_area [expr {($growth_factor * $scan_area + $spare_area + $tap_total + $sram_area) / $target_utilization}]
    set core_height [expr {ceil($core_area / $core_width / $die_step_y) * $die_step_y}]
    set rows [expr {int(round($core_height / $row_height))}]
    set taps_per_row [expr {2 + ceil($core_width / $tap_distance)}]
    set tap_total [expr {$rows * $taps_per_row * $tap_area}]
}
set die_height [expr {$core_height + 2 * $core_margin}]

puts [format "FLOORPLAN cells %.1f um2, scan twins %.1f, spares %.1f, taps %.1f, SRAMs %.1f" \
    $cell_area $scan_extra $spare_area $tap_total $sram_area]
puts [format "FLOORPLAN core %.3f x %.3f um, die %.3f x %.3f um, utilization at synthesis %.1f%%" \
    $core_width $core_height $die_width $die_height \
    [expr {100.0 * ($scan_area + $spare_area + $tap_total + $sram_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

file mkdir $report_dir
set area_report [open $report_dir/1_floorplan.area.rpt w]
puts $area_report [format "cell_area_um2 %.1f\nscan_extra_um2 %.1f\nspare_area_um2 %.1f\ntap_area_um2 %.1f\nsram_area_um2 %.1f" \
    $cell_area $scan_extra $spare_area $tap_total $sram_area]
puts $area_report [format "core_um %.3f %.3f\ndie_um %.3f %.3f" $core_width $core_height $die_width $die_height]
close $area_report

save_stage 1_floorplan
