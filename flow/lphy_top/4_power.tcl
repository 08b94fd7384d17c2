source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/stage.tcl
load_stage 3_pins

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and M5 straps feed the top's rows. M6 and M7 step down from the M8/M9
# mesh, which carries the bumps, and M6 also crosses the partitions.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset 1.0
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing 0.6 -pitch $m7_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset

# PARTITION MIDLINE
# One more M6 pair runs along the middle of the partitions, so that every
# supply pin has a landing where the IR analysis draws the partition's current.
# The pins are 0.12 um wide and meet M6 through two cuts, and the regular
# straps missed that point by 2.1 to 3.3 um.
set geometry [floorplan_geometry]
set core_y [expr {double([[[ord::get_db_block] getCoreArea] yMin]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
set midline [expr {[dict get $geometry partition_y] + [dict get $geometry partition_height] / 2.0}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch \
    -offset [expr {$midline - $core_y - ($m6_width + $m6_spacing) / 2.0}] -number_of_straps 1

# CONNECTIONS
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays break the cut spacing above M6 (V6 at 34 nm against 45,
# and the M8/M9 cuts in the GDS), so the cut pitch is set by hand there.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITION GRID
# The M6 straps of the core grid land on the partitions' M5 supply pins.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_master \
    -halo [list $partition_halo $partition_halo]
add_pdn_connect -grid partitions -layers {M5 M6}

pdngen

save_stage 4_power
