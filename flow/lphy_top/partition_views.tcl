set run_dir $::env(RUN_DIR)
set view_dir $::env(VIEW_DIR)
set stage $::env(VIEW_STAGE)
set corner $::env(VIEW_CORNER)
set routed [regexp {cts|route|fill|final} $stage]
file mkdir $view_dir

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(TIMING_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $run_dir/$stage.odb

# PARASITICS
# The kit has one set of extraction rules, so every corner reads the same
# extraction of the final layout.
set spef $run_dir/${stage}_SS.spef
if {$stage eq "final" && [file exists $spef]} {
    read_spef $spef
}

# CONSTRAINTS
# The driving cell would be counted into every arc of the model, and the top
# puts its own drivers on these pins, so those lines are left out.
set source [open $::env(SDC)]
set view_sdc [open $view_dir/lane_pair.views.sdc w]
set dropped 0
foreach line [split [read $source] "\n"] {
    if {[string match set_driving_cell* [string trim $line]]} {
        incr dropped
        continue
    }
    puts $view_sdc $line
}
close $source
close $view_sdc
if {$dropped == 0} {
    puts "VIEWS the partition constraints name no driving cell"
}
set ::clock_tree_built $routed
read_sdc $view_dir/lane_pair.views.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R}

# ESTIMATED CLOCK TREE
# The model takes its clock arrivals from the clock nets as they stand. On a
# placed partition each clock is one unbuffered net, which put 1.7 ns on every
# output, so a tree is built in this session only and never saved.
if {!$routed} {
    clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
}
set_propagated_clock [all_clocks]
if {!($stage eq "final" && [file exists $spef])} {
    estimate_parasitics -placement
}
report_clock_latency -digits 1 > $view_dir/clock_latency_$corner.rpt

# VIEWS
# The abstract is the same at every corner and is written once.
if {$corner eq "SS"} {
    write_abstract_lef $view_dir/lane_pair.lef
}
write_timing_model -library_name lane_pair_$corner -cell_name lane_pair $view_dir/lane_pair_$corner.lib
puts "VIEWS $corner from $stage.odb"
