read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(PARTITION_LEFS)] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# The supply wires would hide the cells, so this copy of the layout drops them.
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
}
# Cells under a pixel are not drawn, so the die is drawn at 0.12 um a pixel
# and scaled down afterwards.
gui::set_display_controls "Instances/Pins" visible false
save_image -resolution 0.12 $::env(IMAGE_FILE)
