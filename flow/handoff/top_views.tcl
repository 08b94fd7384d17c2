set run_dir $::env(RUN_DIR)
set view_dir $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
file mkdir $view_dir

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(PARTITION_LEF)] {
    read_lef $lef
}
foreach lib [concat $::env(TIMING_LIBS) $::env(MACRO_LIBS) $::env(PARTITION_LIB)] {
    read_liberty $lib
}
read_db $run_dir/final.odb

# The kit has one set of extraction rules, so every corner reads the one
# extraction.
read_spef $::env(VIEW_SPEF)

# CONSTRAINTS
# The integrator drives these pins with cells of its own, so the driving
# cells are left out of the model's arcs.
set source [open $::env(SDC)]
set view_sdc [open $view_dir/lphy_top.views.sdc w]
foreach line [split [read $source] "\n"] {
    if {![string match set_driving_cell* [string trim $line]]} {
        puts $view_sdc $line
    }
}
close $source
close $view_sdc
set ::clock_tree_built 1
read_sdc $view_dir/lphy_top.views.sdc
set_propagated_clock [all_clocks]

if {[info exists ::env(VIEW_HOOKS)] && $::env(VIEW_HOOKS) ne ""} {
    source $::env(VIEW_HOOKS)
}

# VIEWS
if {$corner eq "SS"} {
    write_abstract_lef $view_dir/lphy_top.lef
}
write_timing_model -library_name lphy_top_$corner -cell_name lphy_top $view_dir/lphy_top_$corner.lib
puts "VIEWS lphy_top $corner"
