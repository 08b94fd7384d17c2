source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/stage.tcl

read_libraries
read_verilog $::env(NETLIST)
link_design $design
read_constraints
set_dont_use $dont_use_cells

# DIE FROM THE PARTITION SIZE
set geometry [floorplan_geometry]
dict with geometry {}
puts [format "FLOORPLAN partition %.3f x %.3f um, die %.3f x %.3f um, notch %.3f x %.3f um at x %.3f, channels %.3f um" \
    $partition_width $partition_height $die_width $die_height [expr {$notch_x1 - $notch_x0}] $notch_height $notch_x0 $channel]

# RECTILINEAR DIE
# The notch is cut out of the outline, so it holds no row, pin or wire.
set m $core_margin
set die_outline [list 0 0 $notch_x0 0 $notch_x0 $notch_height $notch_x1 $notch_height $notch_x1 0 \
    $die_width 0 $die_width $die_height 0 $die_height]
set core_outline [list $m $m [expr {$notch_x0 - $m}] $m [expr {$notch_x0 - $m}] [expr {$notch_height + $m}] \
    [expr {$notch_x1 + $m}] [expr {$notch_height + $m}] [expr {$notch_x1 + $m}] $m \
    [expr {$die_width - $m}] $m [expr {$die_width - $m}] [expr {$die_height - $m}] $m [expr {$die_height - $m}]]
initialize_floorplan -site $site -die_area $die_outline -core_area $core_outline
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

file mkdir $report_dir
set area_report [open $report_dir/1_floorplan.area.rpt w]
puts $area_report [format "partition_um %.3f %.3f\ndie_um %.3f %.3f\nnotch_um %.3f %.3f %.3f" \
    $partition_width $partition_height $die_width $die_height $notch_x0 [expr {$notch_x1 - $notch_x0}] $notch_height]
close $area_report

save_stage 1_floorplan
