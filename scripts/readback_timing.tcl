# INPUTS
set side $::env(READBACK_SIDE)
set top $::env(READBACK_TOP)
set table $::env(READBACK_TABLE)
set slew $::env(READBACK_SLEW_PS)
set load $::env(READBACK_LOAD_FF)

proc fail {text} {
    puts "readback_timing: $text"
    puts "readback_timing: $::side FAIL"
    exit 1
}

proc readable {path} {
    if {$path eq "" || ![file readable $path]} {
        fail "cannot read [expr {$path eq "" ? "an unnamed file" : $path}]"
    }
    return $path
}

proc setting {name} {
    return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}

# The ports of a netlist's module, from its declarations.
proc module_ports {netlist module} {
    set file [open [readable $netlist]]
    set inside 0
    set ports {}
    while {[gets $file line] >= 0} {
        if {!$inside} {
            set inside [regexp "^\\s*module\\s+$module\\M" $line]
            continue
        }
        if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range name]} {
            lappend ports [list $direction [string trim $range] $name]
        } elseif {[regexp {^\s*(wire|endmodule)} $line]} {
            break
        }
    }
    close $file
    if {![llength $ports]} {
        fail "no ports of $module in $netlist"
    }
    return $ports
}

# PORT CLOCKS
# The netlist sides take the clock of every port from the sign-off
# constraints, as the timer writes them back, and put it into their table.
# The model side reads the flat table, so that every side times the same
# ports against the same clocks.
proc port_clocks {} {
    set written [file rootname $::table].written.sdc
    write_sdc -no_timestamp $written
    set file [open $written]
    set found {}
    foreach line [split [read $file] "\n"] {
        if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].*\[get_ports \{([^\}]+)\}\]$} $line -> - clock names]} {
            foreach name $names {
                dict lappend found $name $clock
            }
        }
    }
    close $file
    set result {}
    dict for {name clocks} $found {
        if {[llength [lsort -unique $clocks]] == 1} {
            dict set result $name [lindex $clocks 0]
        }
    }
    return $result
}

proc read_clocks {} {
    set result {}
    set clocks {}
    set file [open [readable $::env(READBACK_CLOCKS_FROM)]]
    foreach line [split [read $file] "\n"] {
        if {[lindex $line 0] eq "clock"} {
            lappend clocks [lrange $line 1 end]
        } elseif {[lindex $line 0] eq "port"} {
            dict set result [lindex $line 1] [lindex $line 2]
        }
    }
    close $file
    return [list $clocks $result]
}

# DESIGN
# The flat side reads the partitions' netlists and extraction, the
# hierarchical side their Liberty, and the model side the top's Liberty
# alone.
if {$side ne "model"} {
    foreach lib [concat $::env(READBACK_LIBS) $::env(MACRO_LIBS)] {
        read_liberty [readable $lib]
    }
    foreach netlist $::env(READBACK_NETLISTS) {
        read_verilog [readable $netlist]
    }
    if {[catch {link_design $top} message]} {
        fail "link: $message"
    }

    # PARASITICS
    set partition_spef [setting READBACK_PARTITION_SPEF]
    foreach instance [setting READBACK_PARTITIONS] {
        if {[llength [get_cells -quiet $instance]] != 1} {
            fail "$top has no instance $instance"
        }
        read_spef -path $instance [readable $partition_spef]
    }
    read_spef [readable $::env(READBACK_SPEF)]

    # Spare gates, tie cells of spares and unused carry outputs drive no
    # load and carry no parasitics. The timer also counts the nets that
    # cross into a partition, whose two halves come from two SPEF files, so
    # the rest is listed and counted, not judged.
    set report [file rootname $table].annotation.rpt
    report_parasitic_annotation -report_unannotated > $report
    set unannotated {}
    set dangling 0
    foreach line [lrange [split [read [open $report]] "\n"] 1 end] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} {
            continue
        }
        set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
        if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter direction==input]] == 0} {
            incr dangling
        } else {
            lappend unannotated $name
        }
    }
    set file [open [file rootname $table].unannotated.txt w]
    puts $file [join $unannotated "\n"]
    close $file
    puts "readback_timing: $dangling drivers without a load and without parasitics,\
        [llength $unannotated] with a load that the timer finds unannotated"

    # CONSTRAINTS
    # The views were written from the sign-off constraints without the
    # driving cells. Their arcs hold the derates but no clock uncertainty,
    # so the uncertainty is taken off here.
    set source [open [readable $::env(READBACK_SDC)]]
    set sdc [file rootname $table].sdc
    set copy [open $sdc w]
    foreach line [split [read $source] "\n"] {
        if {![string match set_driving_cell* [string trim $line]]} {
            puts $copy $line
        }
    }
    close $source
    close $copy
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    set port_clock [port_clocks]
    set clocks [lmap clock [all_clocks] {
        list [get_full_name $clock] [get_full_name [get_property $clock sources]] [get_property $clock period]
    }]
    set_clock_uncertainty 0 [all_clocks]
} else {
    read_liberty [readable $::env(READBACK_MODEL_LIB)]
    lassign [read_clocks] clocks port_clock

    # A wrapper holds one instance of the model, port to pin.
    set ports [module_ports $::env(READBACK_PORTS_FROM) $top]
    set wrapper [file rootname $table].v
    set file [open $wrapper w]
    puts $file "module ${top}_model ([join [lmap port $ports {lindex $port 2}] {, }]);"
    foreach port $ports {
        lassign $port direction range name
        puts $file "  $direction $range $name;"
    }
    puts $file "  $top u_model ([join [lmap port $ports {format {.%s(%s)} [lindex $port 2] [lindex $port 2]}] {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    if {[catch {link_design ${top}_model} message]} {
        fail "link: $message"
    }
    foreach clock $clocks {
        lassign $clock name source period
        create_clock -name $name -period $period [get_ports $source]
    }

    # The model's clock tree arcs count only with propagated clocks.
    set_propagated_clock [all_clocks]

    # The model carries the derates in its checks but not in its delays, so
    # it is timed with the constraints' derates, as the top times it. A
    # derate on a kit cell matches nothing here and is only a warning. The
    # case analysis and the exceptions that name ports alone apply to the
    # model as they do flat.
    set source [open [readable $::env(READBACK_SDC)]]
    foreach line [split [read $source] "\n"] {
        set line [string trim $line]
        if {[string match set_timing_derate* $line]} {
            catch {eval $line}
        } elseif {[regexp {^(set_case_analysis|set_false_path|set_max_delay|set_min_delay|set_multicycle_path)\M} $line] &&
                  ![regexp {get_(pins|cells|nets)|\$} $line]} {
            eval $line
        }
    }
    close $source
}

# PORT PATHS
# Each data port is timed alone against its clock edge at the port, with no
# external delay. An input then gives its setup and hold requirement, an
# output its latest and earliest arrival.
set_input_transition $slew [all_inputs]
set_load $load [all_outputs]
dict for {name clock} $port_clock {
    set port [get_ports $name]
    if {[get_property $port direction] eq "input"} {
        unset_input_delay $port
        set_input_delay 0 -clock $clock $port
    } else {
        unset_output_delay $port
        set_output_delay 0 -clock $clock $port
    }
}

set file [open $table w]
foreach clock $clocks {
    puts $file "clock $clock"
}
set timed 0
dict for {name clock} $port_clock {
    set port [get_ports $name]
    set period [get_property [get_clocks $clock] period]
    set late [get_property $port slack_max]
    set early [get_property $port slack_min]
    if {[get_property $port direction] eq "input"} {
        set first [expr {abs($late) < 1e20 ? $period - $late : "none"}]
        set second [expr {abs($early) < 1e20 ? -$early : "none"}]
        set kinds {setup hold}
    } else {
        set first [expr {abs($late) < 1e20 ? $period - $late : "none"}]
        set second [expr {abs($early) < 1e20 ? $early : "none"}]
        set kinds {late early}
    }
    puts $file [list port $name $clock [lindex $kinds 0] $first [lindex $kinds 1] $second]
    incr timed
}
close $file

# PATHS OF CHOSEN PORTS
set report [file rootname $table].paths.rpt
file delete $report
foreach name [setting READBACK_REPORT_PORTS] {
    set port [get_ports $name]
    set option [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    foreach delay {max min} {
        report_checks $option $port -path_delay $delay -format full_clock_expanded -fields {slew cap} -digits 1 >> $report
    }
}
puts "readback_timing: $side side, $timed ports timed"
puts "readback_timing: $side PASS"
exit 0
