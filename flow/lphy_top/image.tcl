read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(PARTITION_LEFS)] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# SUPPLY
# The M8/M9 mesh, the straps and the partitions' M5 supply pins would cover
# the die, so supply wires and all pins stay hidden.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Shape Types/Pins" visible false
gui::set_display_controls "Shape Types/Pin Names" visible false

# CELLS
# Fill and tap cells and the signal wires would hide where the logic sits. A
# partition shows as its M1 obstruction.
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M1" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
select -type Inst -name spare_* -highlight 1

# The script runs in the GUI, which draws offscreen, because the display
# controls and the highlight have no effect without it. The GUI writes an
# image only for an explicit area. Cells under a pixel are not drawn, so the
# die is drawn at 0.12 um a pixel and scaled down afterwards.
save_image -area [ord::get_die_area] -resolution 0.12 [file normalize $::env(IMAGE_FILE)]
exit
