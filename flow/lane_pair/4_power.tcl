source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/stage.tcl
load_stage 3_pins

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M2 rails double the M1 rails, as the cells' M1 is too thin to take the
# via stack up to M5 on its own. Pins are the M5 straps at the die edge.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAM STRAPS
# The drop analysis draws each SRAM's current at its centre, through its M4
# supply stripes and the V4 cuts under the nearest straps. Two extra pairs
# close around each centre take that current where it enters.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set strap_step [expr {$strap_width + $strap_spacing}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    set box [$inst getBBox]
    set centre [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch [expr {2 * $strap_step}] \
        -offset [expr {$centre - $core_x0 - 1.5 * $strap_step}] -number_of_straps 2 -starts_with POWER -extend_to_boundary
}

# SRAM GRID
# The M5 straps cross the SRAMs and land on their M4 supply stripes.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
    -halo [list $sram_halo_x $sram_halo_y]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

save_stage 4_power
