# INPUTS
# The sides flat, hierarchical and model time the ports of a netlist or of
# its Liberty model into a table. The side sdc only reads a handed-off SDC
# on its level's netlist and extraction, and judges what the timer says.
set side $::env(READBACK_SIDE)
set top $::env(READBACK_TOP)
set table $::env(READBACK_TABLE)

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

# SDC READ-BACK
# The SDC is read as the integrator will read it, on the routed layout, so
# the port budgets count from the registers' mean clock arrival. Every
# message that the timer gives while it reads the file fails: an object that
# the file names and the netlist lacks (warnings 349, 361, 363, 366 for an
# instance, net, pin or port, 101 for any other object, 138 for a clock, 471
# for an exception left without objects), any other warning, and any error.
proc sdc_readback {sdc} {
    set name "$::top [file tail $sdc]"
    set ::clock_tree_built 1
    sta::redirect_string_begin
    set failed [catch {read_sdc $sdc} message]
    set said [sta::redirect_string_end]
    set messages [lsearch -all -inline -regexp [split $said "\n"] {^(Warning|Error)}]
    set file [open [file rootname $::table].rpt w]
    puts $file [string trimright $said "\n"]
    if {$failed} {
        puts $file "Error: $message"
    }
    close $file
    foreach line $messages {
        puts "readback_timing: $line"
    }
    if {$failed} {
        fail "$name: read_sdc stopped: $message"
    }
    write_sdc -no_timestamp [file rootname $::table].written.sdc
    if {![llength [all_clocks]]} {
        fail "$name makes no clock"
    }
    if {[llength $messages]} {
        fail "$name: [llength $messages] messages while reading it"
    }
    puts "readback_timing: $name: [llength [all_clocks]] clocks, no message"
    puts "readback_timing: sdc PASS"
    exit 0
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

# PORT CLOCKS AND LOADS
# The netlist sides take the clock of every port and the load of every
# output from the sign-off constraints, as the timer writes them back, and
# put them into their table. The model side reads that table, so that every
# side times the same ports against the same clocks with the same loads.
proc port_clocks_and_loads {} {
    set written [file rootname $::table].written.sdc
    write_sdc -no_timestamp $written
    set file [open $written]
    set found {}
    set loads {}
    foreach line [split [read $file] "\n"] {
        if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].*\[get_ports \{([^\}]+)\}\]$} $line -> - clock names]} {
            foreach name $names {
                dict lappend found $name $clock
            }
        } elseif {[string match set_load* $line]} {
            if {![regexp {^set_load -pin_load (\S+) \[get_ports \{([^\}]+)\}\]$} $line -> value names]} {
                fail "unparsed load in $written: $line"
            }
            foreach name $names {
                dict set loads $name $value
            }
        }
    }
    close $file
    dict for {name clocks} $::added_clocks {
        if {![dict exists $found $name]} {
            fail "$name has an added delay but no first one"
        }
        dict lappend found $name {*}$clocks
    }
    set result {}
    dict for {name clocks} $found {
        set unique {}
        foreach clock $clocks {
            if {$clock ni $unique} {
                lappend unique $clock
            }
        }
        dict set result $name $unique
    }
    return [list $result $loads]
}

# A second clock's input or output delay on a port, as the copy of the
# constraints hands it over instead of setting it.
set added_clocks {}
proc added_delay {args} {
    set clock [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
    foreach port [lindex $args end] {
        dict lappend ::added_clocks [get_full_name $port] $clock
    }
}

proc read_clocks_and_loads {} {
    set result {}
    set clocks {}
    set loads {}
    set file [open [readable $::env(READBACK_CLOCKS_FROM)]]
    foreach line [split [read $file] "\n"] {
        if {[lindex $line 0] eq "clock"} {
            lappend clocks [lrange $line 1 end]
        } elseif {[lindex $line 0] eq "port"} {
            dict lappend result [lindex $line 1] [lindex $line 2]
        } elseif {[lindex $line 0] eq "load"} {
            dict set loads [lindex $line 1] [lindex $line 2]
        }
    }
    close $file
    return [list $clocks $result $loads]
}

# DESIGN
# The flat side reads the partitions' netlists and one extraction of the
# whole flat design, the hierarchical side the partitions' Liberty and the
# top's extraction, and the model side the top's Liberty alone.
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
    # One SPEF file: the flat side's is merged from the top's and one
    # partition extraction per instance, so that a net that crosses a
    # partition edge is one net with all of its wire.
    foreach instance [setting READBACK_PARTITIONS] {
        if {[llength [get_cells -quiet $instance]] != 1} {
            fail "$top has no instance $instance"
        }
    }
    read_spef [readable $::env(READBACK_SPEF)]
    if {$side eq "sdc"} {
        sdc_readback [readable $::env(READBACK_SDC)]
    }

    # Spare gates, tie cells of spares and unused carry outputs drive no
    # load and carry no parasitics. Every other driver must be annotated.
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
    if {[llength $unannotated]} {
        fail "[llength $unannotated] drivers with a load are unannotated, the first\
            [lrange $unannotated 0 4] (all in [file rootname $table].unannotated.txt)"
    }

    # CONSTRAINTS
    # The views were written from the sign-off constraints without the
    # driving cells and without clock uncertainty, so the uncertainty is
    # taken off here. The outputs keep the constraints' loads: the timer
    # keeps a net's reduced parasitics with the load that it first timed
    # them with, so no load may change after the constraints are read.
    #
    # A second clock's delay on a port (-add_delay) is recorded and not set.
    # The port references' wrapper refuses to replace or remove a delay once
    # a port holds two with a reference pin, so the port could not be timed
    # against one clock at a time. The port keeps its first clock's delay
    # and gets a row for each clock below.
    set source [open [readable $::env(READBACK_SDC)]]
    set sdc [file rootname $table].sdc
    set copy [open $sdc w]
    foreach line [split [read $source] "\n"] {
        set trimmed [string trim $line]
        if {[string match set_driving_cell* $trimmed]} {
            continue
        }
        if {[regexp {^set_(input|output)_delay\M.*\s-add_delay\M} $trimmed]} {
            regsub {^set_(input|output)_delay} $trimmed {added_delay} line
        }
        puts $copy $line
    }
    close $source
    close $copy
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]

    # CLOCK GATES IN SHIFT MODE
    # test_mode drives the test enable (SE) of every clock gate, and with SE at
    # 1 the timer passes no rising clock edge through the kit's gate cell, so
    # every register behind a gate would be left unclocked. SE is held at 0
    # here instead, in these sessions only. The gate's enable is not constant,
    # so the clock then passes every gate as the open gate passes it.
    if {[setting READBACK_MODE] eq "shift"} {
        set gate_enables {}
        foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
            foreach pin [get_pins -quiet -of_objects $cell] {
                if {[get_property $pin lib_pin_name] eq "SE"} {
                    lappend gate_enables $pin
                }
            }
        }
        if {![llength $gate_enables]} {
            fail "no clock gate in $top"
        }
        set_case_analysis 0 $gate_enables
        puts "readback_timing: test enable held at 0 on [llength $gate_enables] clock gates"
    }
    lassign [port_clocks_and_loads] port_clock port_load
    set clocks [lmap clock [all_clocks] {
        list [get_full_name $clock] [get_full_name [get_property $clock sources]] [get_property $clock period]
    }]
    set_clock_uncertainty 0 [all_clocks]
} else {
    read_liberty [readable $::env(READBACK_MODEL_LIB)]
    lassign [read_clocks_and_loads] clocks port_clock port_load
    set constant {}

    # Every port of the netlist must be a pin of the model, in the same
    # direction.
    set ports [module_ports $::env(READBACK_PORTS_FROM) $top]
    if {[llength [get_lib_cells -quiet */$top]] != 1} {
        fail "[file tail $::env(READBACK_MODEL_LIB)] has no cell $top"
    }
    foreach port $ports {
        lassign $port direction range name
        set pins [get_lib_pins -quiet */$top/$name]
        if {$pins eq ""} {
            fail "the model has no pin $name"
        }
        foreach pin $pins {
            if {[get_property $pin direction] ne $direction} {
                fail "the model's pin [get_name $pin] is [get_property $pin direction], the netlist's port $direction"
            }
        }
    }

    # A wrapper holds one instance of the model, port to pin.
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
            if {[regexp {^set_case_analysis\s+\S+\s+(.*)$} $line -> objects]} {
                foreach port [eval list $objects] {
                    lappend constant [get_full_name $port]
                }
            }
        }
    }
    close $source

    # Every port is a clock, a port that the tables time, or one that the
    # constraints hold constant in this mode, which has no arc in the model.
    set sources [lmap clock $clocks {lindex $clock 1}]
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name ni $sources && ![dict exists $port_clock $name] && $name ni $constant} {
            fail "the port $name is neither a clock, nor timed, nor held constant by the constraints"
        }
    }
    puts "readback_timing: held constant by the constraints, so without arcs: [lsort $constant]"
}

# PORT PATHS
set slew $::env(READBACK_SLEW_PS)

# Each data port is timed alone against its clock edge at the port, with no
# external delay. An input then gives its setup and hold requirement, an
# output its latest and earliest arrival, with the load that the
# constraints give it.
set_input_transition $slew [all_inputs]
dict for {name port_clocks} $port_clock {
    if {[get_property [get_ports $name] direction] eq "output" && ![dict exists $port_load $name]} {
        fail "the constraints give the output $name no load"
    }
}
if {$side eq "model"} {
    dict for {name value} $port_load {
        set_load $value [get_ports $name]
    }
}

set file [open $table w]
foreach clock $clocks {
    puts $file "clock $clock"
}
dict for {name value} $port_load {
    puts $file [list load $name $value]
}

# Paths between a port and the registers of another clock are bounded by a
# maximum delay that ignores clock latency, which no Liberty check arc can
# hold. A row therefore times its port against its own clock's registers
# alone, with the crossing paths cut, and the crossing paths are timed in a
# second pass with the own clock cut, to be listed apart. The cuts are false
# paths, which take precedence over every maximum delay. Both modes split the
# rows so: in functional mode the partition's lane_on inputs also reach the
# clk_rx synchronizers, and where the crossing path is the longer one it set
# the clk_core row of the netlist side, which the Liberty cannot match.
set split 1

proc cut_paths {ports keep} {
    set inputs {}
    set outputs {}
    dict for {name clock} $ports {
        if {[get_property [get_ports $name] direction] eq "input"} {
            dict lappend inputs $clock $name
        } else {
            dict lappend outputs $clock $name
        }
    }
    set cuts {}
    foreach clock [lmap each [all_clocks] {get_full_name $each}] {
        set others [lsearch -all -inline -not -exact [lmap each [all_clocks] {get_full_name $each}] $clock]
        if {![llength $others]} {
            continue
        }
        set own [get_clocks $clock]
        set other [get_clocks $others]
        if {[dict exists $inputs $clock]} {
            set ports [get_ports [dict get $inputs $clock]]
            lappend cuts [list -from $ports -to [expr {$keep eq "own" ? $other : $own}]]
        }
        if {[dict exists $outputs $clock]} {
            set ports [get_ports [dict get $outputs $clock]]
            lappend cuts [list -from [expr {$keep eq "own" ? $other : $own}] -to $ports]
        }
    }
    foreach cut $cuts {
        eval [linsert $cut 0 set_false_path]
    }
    return $cuts
}

# A port's two figures against its clock, with the paths that the cuts leave.
# A slack of half a million ps or more comes from the cleared delay of a
# port's first clock in the later rounds below, so it counts as no path.
proc port_figures {name clock} {
    set port [get_ports $name]
    set period [get_property [get_clocks $clock] period]
    set late [get_property $port slack_max]
    set early [get_property $port slack_min]
    set first [expr {abs($late) < 5e5 ? $period - $late : "none"}]
    if {[get_property $port direction] eq "input"} {
        set second [expr {abs($early) < 5e5 ? -$early : "none"}]
        return [list setup $first hold $second]
    }
    set second [expr {abs($early) < 5e5 ? $early : "none"}]
    return [list late $first early $second]
}

# The constraints' exceptions, one line each. Removing a cut also removes
# any exception of the constraints that shares its start and through points
# (a cut -from a clock -through scan_en took the SDC's bound on scan_en
# away), so the exceptions are compared after the rounds.
proc exceptions {} {
    set written [file rootname $::table].exceptions.sdc
    write_sdc -no_timestamp $written
    set file [open $written]
    set text [string map {"\\\n" " "} [read $file]]
    close $file
    return [lsort [lsearch -all -inline -regexp [split $text "\n"] {^set_(false_path|max_delay|min_delay|multicycle_path)\M}]]
}

# Paths of chosen ports
proc report_port_paths {ports delays} {
    foreach name [setting READBACK_REPORT_PORTS] {
        if {![dict exists $ports $name]} {
            continue
        }
        set port [get_ports $name]
        set option [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        foreach delay $delays {
            report_checks $option $port -path_delay $delay -format full_clock_expanded -fields {slew cap} -digits 1 >> $::report
        }
    }
}

# A port that the constraints time against several clocks (scan_en in
# shift mode) gets one row per clock. Its delay moves from one clock to the
# next in rounds, so that each row holds the paths of one clock alone.
set report [file rootname $table].paths.rpt
file delete $report
set rounds [tcl::mathfunc::max 0 {*}[lmap port_clocks [dict values $port_clock] {llength $port_clocks}]]
set timed 0
set crossing 0
set constraints [exceptions]
for {set round 0} {$round < $rounds} {incr round} {
    set ports {}
    dict for {name port_clocks} $port_clock {
        if {$round < [llength $port_clocks]} {
            dict set ports $name [lindex $port_clocks $round]
        }
    }
    # From the second round on, the port's first clock gets delays that put
    # its paths a million ps clear in both checks, which also clears the
    # port of every other delay, and the clock of the round is added at 0.
    dict for {name clock} $ports {
        set port [get_ports $name]
        set command [expr {[get_property $port direction] eq "input" ? "set_input_delay" : "set_output_delay"}]
        if {$round == 0} {
            [string map {set_ unset_} $command] $port
            $command 0 -clock $clock $port
        } else {
            set first [lindex [dict get $port_clock $name] 0]
            $command -max -1e6 -clock $first $port
            $command -min 1e6 -clock $first $port
            $command 0 -clock $clock -add_delay $port
        }
    }

    # Own clock
    set cuts [expr {$split ? [cut_paths $ports own] : {}}]
    dict for {name clock} $ports {
        puts $file [list port $name $clock {*}[port_figures $name $clock]]
        incr timed
    }

    report_port_paths $ports {max min}
    foreach cut $cuts {
        eval [linsert $cut 0 unset_path_exceptions]
    }

    # Crossings
    if {!$split} {
        continue
    }
    set cuts [cut_paths $ports crossing]
    dict for {name clock} $ports {
        set figures [port_figures $name $clock]
        if {[lindex $figures 1] ne "none" || [lindex $figures 3] ne "none"} {
            puts $file [list crossing $name $clock {*}$figures]
            incr crossing
        }
    }
    report_port_paths $ports max
    foreach cut $cuts {
        eval [linsert $cut 0 unset_path_exceptions]
    }
}
close $file
if {[exceptions] ne $constraints} {
    fail "removing the cuts changed the constraints' exceptions"
}

puts "readback_timing: $side side, $timed ports timed, $crossing crossing rows listed"
puts "readback_timing: $side PASS"
exit 0
