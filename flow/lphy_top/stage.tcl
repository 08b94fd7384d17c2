proc read_libraries {} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(PARTITION_LEFS)] {
        read_lef $lef
    }
    foreach lib [concat $::env(TIMING_LIBS) $::env(MACRO_LIBS) $::env(PARTITION_LIBS)] {
        read_liberty $lib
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
    set_wire_rc -clock -layer M5

    # The platform leaves M8 and M9 without resistance, which stops any drop
    # analysis of the mesh. These are the extraction rules' values.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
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
    set slack [sta::worst_slack -max]
    puts [format "TIMING %s worst setup slack %.1f ps against a goal of %d ps" $name $slack $::setup_goal]
}

# Die, notch and partition row follow from the partition's LEF size, so every
# stage derives them the same way.
proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

proc floorplan_geometry {} {
    set db [ord::get_db]
    set dbu [[$db getTech] getDbUnitsPerMicron]
    set partition [$db findMaster $::partition_master]
    if {$partition eq "NULL"} {
        error "no LEF view of $::partition_master"
    }
    set width [expr {double([$partition getWidth]) / $dbu}]
    set height [expr {double([$partition getHeight]) / $dbu}]

    # Eight partitions, six channels and four edge gaps fill seven eighths of
    # the width, and the notch takes the rest.
    set step_x [expr {2 * $::die_step_x}]
    set die_width [snap [expr {(8 * $width + 6 * $::channel + 4 * $::edge_gap) / (1.0 - $::notch_width_share)}] $step_x]
    set partition_y [snap $::south_strip $::die_step_y]
    set die_height [snap [expr {$partition_y + $height + $::north_strip + $::north_margin}] $::die_step_y]
    set notch_width [snap [expr {$::notch_width_share * $die_width}] $step_x]
    set notch_height [snap [expr {$::notch_height_share * $die_height}] $::die_step_y]
    set notch_x0 [expr {($die_width - $notch_width) / 2}]

    # Each half holds four partitions at a fixed pitch, centred between the
    # die edge and the notch.
    set pitch [snap [expr {$width + $::channel}] $::die_step_x]
    set group [expr {4 * $pitch - ($pitch - $width)}]
    set west [snap [expr {($notch_x0 - $group) / 2}] $::die_step_x]
    set east [expr {$die_width - $west - $group}]
    set xs {}
    foreach origin [list $west $east] {
        for {set k 0} {$k < 4} {incr k} {
            lappend xs [expr {$origin + $k * $pitch}]
        }
    }
    return [dict create partition_width $width partition_height $height die_width $die_width die_height $die_height \
        notch_x0 $notch_x0 notch_x1 [expr {$notch_x0 + $notch_width}] notch_height $notch_height \
        partition_y $partition_y partition_xs $xs channel [expr {$pitch - $width}]]
}

proc report_hard_paths {name} {
    set file $::report_dir/$name.hard_paths.rpt
    close [open $file w]
    foreach {group selection} $::hard_paths {
        set args {}
        foreach {option patterns} $selection {
            set objects {}
            foreach pattern $patterns {
                set ports [get_ports -quiet $pattern]
                if {[llength $ports] > 0} {
                    lappend objects {*}$ports
                } else {
                    lappend objects {*}[get_cells $pattern]
                }
            }
            lappend args $option $objects
        }
        set path [lindex [find_timing_paths {*}$args -path_delay max -group_path_count 1] 0]
        if {$path eq ""} {
            error "no timed path for the group $group"
        }
        set slack [get_property $path slack]
        set report [open $file a]
        puts $report [format "%s slack %.1f ps" $group $slack]
        close $report
        puts [format "TIMING %s %s slack %.1f ps" $name $group $slack]
        report_checks {*}$args -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $file
    }
}
