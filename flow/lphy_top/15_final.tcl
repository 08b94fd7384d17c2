source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/stage.tcl
set clock_tree_built 1
load_stage 14_fill

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage final

# NOTCH
set faults [check_notch]
puts "FINAL [llength $faults] shapes in the notch"

# PARASITICS
# The kit has one set of extraction rules, so each corner's SPEF is the
# same extraction under its own name.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner {SS FF} {
    write_spef $run_dir/final_$corner.spef
    read_spef -corner $corner $run_dir/final_$corner.spef
}
file copy -force $run_dir/final_SS.spef $run_dir/final_TT.spef

# SIGN-OFF TIMING
report_stage 15_final
report_hard_paths 15_final
report_partition_arrivals 15_final
file delete $report_dir/15_final.skew.rpt
foreach corner {SS FF} {
    report_clock_skew -corner $corner -digits 1 >> $report_dir/15_final.skew.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $report_dir/15_final.electrical.rpt
set outside [check_port_registers 15_final]
if {$outside > 0} {
    lappend faults "$outside port registers outside $clock_skew_goal ps of the mean"
}
if {[check_port_buffers] > 0} {
    lappend faults "ports without a buffer"
}

foreach fault [lrange $faults 0 49] {
    puts "FINAL $fault"
}
if {[llength $faults] > 0} {
    error "[llength $faults] final checks failed"
}
