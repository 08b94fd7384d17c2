source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/stage.tcl
load_stage 1_floorplan

set block [ord::get_db_block]
set geometry [floorplan_geometry]
dict with geometry {}

# PARTITIONS IN LANE ORDER
set names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
        lappend names [$inst getName]
    }
}
set names [lsort -dictionary $names]
set expected [lmap k {0 1 2 3 4 5 6 7} {format u_pair%d $k}]
if {$names ne $expected} {
    error "expected partitions $expected, found $names"
}

foreach name $names x $partition_xs {
    place_macro -macro_name $name -location [list $x $partition_y] -orientation R0 -exact
    [$block findInst $name] setPlacementStatus FIRM
    puts [format "PARTITIONS %s at (%.3f, %.3f)" $name $x $partition_y]
}

set west_gap [lindex $partition_xs 0]
set notch_gap [expr {$notch_x0 - [lindex $partition_xs 3] - $partition_width}]
puts [format "PARTITIONS channels %.3f um, edge gap %.3f um, gap beside the notch %.3f um" $channel $west_gap $notch_gap]
if {$channel > 12.0} {
    error "channels of $channel um are over the 12 um limit"
}
if {$notch_gap < 2 * $core_margin} {
    error "the partitions leave only $notch_gap um beside the notch"
}

# HALOS AND TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $partition_halo -halo_width_y $partition_halo

save_stage 2_partitions
