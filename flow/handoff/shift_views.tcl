set level $::env(VIEW_LEVEL)
set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set name ${level}_shift_$corner
file mkdir $view_dir

# The top reads the partition's shift view in place of its netlist.
set partition_lefs {}
set partition_libs {}
if {[info exists ::env(PARTITION_LIB)]} {
    set partition_lefs $::env(PARTITION_LEF)
    set partition_libs $::env(PARTITION_LIB)
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $partition_lefs] {
    read_lef $lef
}
foreach lib [concat $::env(TIMING_LIBS) $::env(MACRO_LIBS) $partition_libs] {
    read_liberty $lib
}
read_db $::env(RUN_DIR)/final.odb
read_spef $::env(VIEW_SPEF)

# CONSTRAINTS
# The driving cells are left out as in the functional views. Each corner
# writes its own copy, because the corners run side by side.
set source [open $::env(SDC)]
set view_sdc [open $view_dir/$name.sdc w]
foreach line [split [read $source] "\n"] {
    if {![string match set_driving_cell* [string trim $line]]} {
        puts $view_sdc $line
    }
}
close $source
close $view_sdc
set ::clock_tree_built 1
read_sdc $view_dir/$name.sdc
set_propagated_clock [all_clocks]

if {[info exists ::env(VIEW_HOOKS)] && $::env(VIEW_HOOKS) ne ""} {
    source $::env(VIEW_HOOKS)
}

# VIEW
write_timing_model -library_name $name -cell_name $level $view_dir/$name.lib
puts "VIEWS $name"
