proc read_libraries {} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(PARTITION_LEFS)] {
        read_lef $lef
    }
    if {![info exists ::env(FAST_LIBS)]} {
        foreach lib [concat $::env(TIMING_LIBS) $::env(MACRO_LIBS) $::env(PARTITION_LIBS)] {
            read_liberty $lib
        }
        return
    }

    # From the clock tree on, setup and hold are repaired at both corners,
    # each with the partition's own view of that corner.
    define_corners SS FF
    foreach lib [concat $::env(TIMING_LIBS) $::env(MACRO_LIBS) $::env(PARTITION_LIBS)] {
        read_liberty -corner SS $lib
    }
    foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS) $::env(PARTITION_FAST_LIBS)] {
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
    set_wire_rc -clock -layer M5

    # The platform leaves M8 and M9 without resistance, which stops any drop
    # analysis of the mesh. These are the extraction rules' values.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
}

proc load_stage {previous} {
    read_libraries
    read_db $::run_dir/$previous.odb
    if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
        source $::env(PNR_HOOKS)
    }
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

# CLOCK ARRIVALS
# Latency at a pin in one corner, midway between the early and late rising
# arrivals.
proc rising_arrival {pin corner} {
    sta::with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

# Registers that take a port's data or drive a port must lie within the
# sign-off's bar of the mean register arrival. scan_en and test_mode are held
# by case analysis in the sign-off's functional mode and are left out.
proc check_port_registers {name} {
    set held [concat $::partition_clocks $::scan_enable test_mode]
    set inputs {}
    foreach port [all_inputs] {
        if {[get_name $port] ni $held} {
            lappend inputs $port
        }
    }
    set pins {}
    foreach inst [get_fanout -from $inputs -endpoints_only -only_cells] {
        if {[regexp {^S?DFF?} [get_property $inst ref_name]]} {
            foreach pin [get_pins -of_objects $inst] {
                if {[get_property $pin lib_pin_name] eq "CLK"} {
                    lappend pins $pin
                }
            }
        }
    }
    foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
        if {[string match */CLK [get_full_name $pin]] && [regexp {^S?DFF?} [get_property [$pin instance] ref_name]]} {
            lappend pins $pin
        }
    }
    set pins [lsort -unique $pins]
    if {[llength $pins] == 0} {
        error "no port registers found"
    }
    set report [open $::report_dir/$name.port_registers.rpt w]
    set outside 0
    foreach corner {SS FF} {
        set worst 0.0
        set worst_pin ""
        foreach pin $pins {
            set arrival [rising_arrival $pin $corner]
            set clocks [get_property $pin clocks]
            if {$arrival eq "" || [llength $clocks] != 1} {
                puts $report "$corner [get_full_name $pin] has no rising arrival of a single clock"
                incr outside
                continue
            }
            set clock [get_name [lindex $clocks 0]]
            if {![info exists mean($clock)]} {
                set mean($clock) [mean_clock_arrival $clock $corner]
            }
            set offset [expr {$arrival - $mean($clock)}]
            if {abs($offset) > abs($worst)} {
                set worst $offset
                set worst_pin [get_full_name $pin]
            }
            if {abs($offset) > $::clock_skew_goal} {
                puts $report [format "%s %s %.1f ps from the mean" $corner [get_full_name $pin] $offset]
                incr outside
            }
        }
        set means [join [lmap clock [lsort [array names mean]] {format "%s %.1f ps" $clock $mean($clock)}] ", "]
        set line [format "CLOCK %s %s: %d port registers, mean arrival %s, worst %+.1f ps at %s" \
            $name $corner [llength $pins] $means $worst $worst_pin]
        puts $report $line
        puts $line
        array unset mean
    }
    close $report
    return $outside
}

# The partitions' registers sit behind their clock pins by the insertion
# delay that the timing views give.
proc report_partition_arrivals {name} {
    set report [open $::report_dir/$name.partition_clocks.rpt w]
    puts $report "corner clock partition pin_ps internal_ps registers_ps offset_ps"
    foreach corner {SS FF} {
        set mean [mean_clock_arrival clk_core $corner]
        foreach clock $::partition_clocks {
            foreach k {0 1 2 3 4 5 6 7} {
                set pin [get_pins u_pair$k/$clock]
                set arrival [rising_arrival $pin $corner]
                set internal [partition_insertion $corner $clock]
                set registers [expr {$arrival + $internal}]
                set line [format "%s %s u_pair%d %.1f %.1f %.1f %+.1f" $corner $clock $k $arrival $internal $registers \
                    [expr {$registers - $mean}]]
                puts $report $line
                puts "CLOCK $name $line"
            }
        }
    }
    close $report
}

# Midpoint of the min and max clock tree paths of a partition clock pin, read
# from the first entry of the view's tables (the sharpest input slew).
proc partition_insertion {corner clock} {
    set file [expr {$corner eq "SS" ? $::env(PARTITION_LIBS) : $::env(PARTITION_FAST_LIBS)}]
    if {![info exists ::insertion_cache($file)]} {
        set channel [open $file]
        set text [read $channel]
        close $channel
        set ::insertion_cache($file) $text
    }
    set text $::insertion_cache($file)
    set start [string first "pin(\"$clock\")" $text]
    if {$start < 0} {
        error "no pin $clock in $file"
    }
    set end [string first "pin(" $text [expr {$start + 4}]]
    set values {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
        set at [string first "timing_type : $type" $text $start]
        if {$at < 0 || ($end > 0 && $at > $end) || ![regexp -start $at {cell_rise\([^)]*\)\s*\{\s*values\("([-0-9.]+)} $text -> value]} {
            error "no $type for $clock in $file"
        }
        lappend values $value
    }
    return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# PORT BUFFERS
# Every signal port must meet a buffer: an input drives one buffer alone and
# an output is driven by one.
proc check_port_buffers {} {
    set bare {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$bterm getNet]
        set iterms [expr {$net eq "NULL" ? {} : [$net getITerms]}]
        set buffered 0
        if {[$bterm getIoType] eq "INPUT"} {
            if {[llength $iterms] == 1} {
                set buffered [regexp {^(BUF|HB)} [[[[lindex $iterms 0] getInst] getMaster] getName]]
            }
        } else {
            foreach iterm $iterms {
                if {[$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
                    set buffered 1
                }
            }
        }
        if {!$buffered} {
            lappend bare [$bterm getName]
        }
    }
    puts "PORTS [llength $bare] ports without a buffer"
    foreach name [lrange $bare 0 19] {
        puts "PORTS no buffer at $name"
    }
    return [llength $bare]
}

# NOTCH
# The notch holds no cell, supply shape or wire of the top. Returns the
# faults found.
proc check_notch {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set geometry [floorplan_geometry]
    set notch [list [expr {round([dict get $geometry notch_x0] * $dbu)}] 0 \
        [expr {round([dict get $geometry notch_x1] * $dbu)}] [expr {round([dict get $geometry notch_height] * $dbu)}]]
    set faults {}
    foreach inst [$block getInsts] {
        if {[box_overlaps [$inst getBBox] $notch]} {
            lappend faults "instance [$inst getName] in the notch"
        }
    }
    foreach net [$block getNets] {
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[box_overlaps $box $notch]} {
                    lappend faults "supply shape of [$net getName] in the notch"
                    break
                }
            }
        }
        set wire [$net getWire]
        if {$wire eq "NULL" || ![box_overlaps [$wire getBBox] $notch]} {
            continue
        }
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        set shape [odb::dbShape]
        while {[$shapes next $shape]} {
            if {[box_overlaps [$shape getBox] $notch]} {
                lappend faults "wire of [$net getName] in the notch"
                break
            }
        }
    }
    return $faults
}

proc box_overlaps {box area} {
    lassign $area x0 y0 x1 y1
    return [expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}
