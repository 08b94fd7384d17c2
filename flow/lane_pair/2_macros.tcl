source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/stage.tcl
load_stage 1_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# SRAMS
# Local lane 0 sorts first by instance name, and its SRAM goes west.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend srams [$inst getName]
    }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 2} {
    error "expected two $sram_master instances, found [llength $srams]: $srams"
}
puts "MACROS lane 0: [lindex $srams 0]"
puts "MACROS lane 1: [lindex $srams 1]"

set sram_master_db [[ord::get_db] findMaster $sram_master]
set sram_width [expr {double([$sram_master_db getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master_db getHeight]) / $dbu}]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

# Back to back at the centre column. The base of each SRAM is snapped to a
# multiple of die_step_y from the die origin, where rows and M4 tracks meet,
# so that its pins sit on tracks. Counted from the core edge, the pins missed
# the tracks by 24 nm and the router found no access to them.
set centre_x [expr {$core_x0 + round($core_width / 2 / $die_step_x) * $die_step_x}]
set base_y [expr {round(($core_y0 + $core_height * $sram_y_share - $sram_height / 2) / $die_step_y) * $die_step_y}]
place_macro -macro_name [lindex $srams 0] -location [list [expr {$centre_x - $sram_width}] $base_y] -orientation R0 -exact
place_macro -macro_name [lindex $srams 1] -location [list $centre_x $base_y] -orientation MY -exact
foreach name $srams {
    [$block findInst $name] setPlacementStatus FIRM
}

# HALOS AND TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $sram_halo_x -halo_width_y $sram_halo_y

save_stage 2_macros
