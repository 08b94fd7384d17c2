proc read_libraries {} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    if {![info exists ::env(FAST_LIBS)]} {
        foreach lib [concat $::env(TIMING_LIBS) $::env(MACRO_LIBS)] {
            read_liberty $lib
        }
        return
    }

    # From the clock tree on, setup and hold are repaired at both corners.
    # The SRAM has one view, which serves both.
    define_corners SS FF
    foreach lib [concat $::env(TIMING_LIBS) $::env(MACRO_LIBS)] {
        read_liberty -corner SS $lib
    }
    foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
        read_liberty -corner FF $lib
    }
}

# A constraint that matches nothing is only a warning in the timer, so its
# messages are caught here and counted. The stage that checks them stops.
proc read_constraints {} {
    set sdc $::env(SDC)
    tee -quiet -variable ::sdc_log "read_sdc $sdc"
    set ::sdc_misses {}
    foreach line [split $::sdc_log "\n"] {
        if {[regexp {not found|does nothing} $line]} {
            lappend ::sdc_misses $line
        }
    }
    puts -nonewline $::sdc_log
    source $::env(PLATFORM_DIR)/setRC.tcl

    # The platform prices clock wires at 51 ohm/um. The tree is built on M5,
    # which has 19, so the estimate follows that layer.
    set_wire_rc -clock -layer M5
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
}

proc load_stage {previous} {
    read_libraries
    read_db $::run_dir/$previous.odb
    read_constraints
    set_dont_use $::dont_use_cells
}

proc save_stage {name} {
    write_db $::run_dir/$name.odb
    write_def $::run_dir/$name.def
    write_verilog $::run_dir/$name.v
}

proc report_stage {name} {
    file mkdir $::report_dir
    set report $::report_dir/$name.timing.rpt
    report_checks -path_delay max -group_path_count $::path_count -sort_by_slack \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 >> $report
    set summary $::report_dir/$name.summary.rpt
    report_worst_slack -max -digits 1 > $summary
    report_tns -digits 1 >> $summary
    report_worst_slack -min -digits 1 >> $summary
    report_tns -min -digits 1 >> $summary
    report_design_area >> $summary
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $summary

    set worst [worst_slack -max]
    set verdict [expr {$worst >= $::setup_goal ? "met" : "missed"}]
    set line [format "setup goal %.0f ps %s: worst slack %.1f ps" $::setup_goal $verdict $worst]
    set file [open $summary a]
    puts $file $line
    close $file
    puts $line
}
