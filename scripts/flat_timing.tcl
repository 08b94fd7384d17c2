# INPUTS
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set pairs 8

proc fail {text} {
    puts "flat_timing: $text"
    puts "flat_timing: $::mode $::corner FAIL"
    exit 1
}

proc readable {path} {
    if {$path eq "" || ![file readable $path]} {
        fail "cannot read [expr {$path eq "" ? "an unnamed file" : $path}]"
    }
    return $path
}

# NETLISTS
# One netlist serves all eight copies of the partition, which link under the
# top as hierarchical instances.
foreach lib [concat $::env(FLAT_LIBS) $::env(MACRO_LIBS)] {
    read_liberty [readable $lib]
}
read_verilog [readable $::env(FLAT_PARTITION_NETLIST)]
read_verilog [readable $::env(FLAT_TOP_NETLIST)]
if {[catch {link_design lphy_top} message]} {
    fail "link: $message"
}
for {set pair 0} {$pair < $pairs} {incr pair} {
    if {[llength [get_cells -quiet u_pair$pair]] != 1} {
        fail "the top has no instance u_pair$pair"
    }
}

# PARASITICS
# One flat extraction, merged from the top's and the partitions' SPEF, so
# that a net crossing a partition edge carries both halves of its wire.
read_spef [readable $::env(FLAT_SPEF)]
puts "flat_timing: $mode $corner, parasitics from $::env(FLAT_SPEF)"

# Every driver with a load must be annotated. A driver whose net reaches no
# input pin (spare gates, the spares' tie cells, unused carry outputs, tie
# cells on partition pins that the top leaves open) has no wire to extract.
set report $::env(FLAT_REPORT_DIR)/${mode}_${corner}.annotation.rpt
report_parasitic_annotation -report_unannotated > $report
set channel [open $report]
set lines [split [read $channel] "\n"]
close $channel
set loaded {}
set unloaded 0
set partial 0
set section none
foreach line $lines {
    set name [string trim $line]
    if {[regexp {^Found (\d+) unannotated drivers} $name]} {
        set section unannotated
        continue
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $name -> count]} {
        set section partial
        set partial $count
        continue
    } elseif {$name eq ""} {
        continue
    }
    if {$section eq "partial"} {
        continue
    }
    if {$section ne "unannotated"} {
        fail "unparsed line in $report: $line"
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        fail "unannotated driver $name is not a pin"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter direction==input]]} {
        lappend loaded $name
    } else {
        incr unloaded
    }
}
puts "flat_timing: annotation: $unloaded drivers without a load and without parasitics,\
    [llength $loaded] drivers with a load unannotated, $partial partially annotated"
foreach name [lrange $loaded 0 9] {
    puts "flat_timing: unannotated driver with a load: $name"
}
if {[llength $loaded] || $partial} {
    fail "[expr {[llength $loaded] + $partial}] drivers with a load lack their extraction"
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc [readable $::env(FLAT_SDC)]

# PARTITION EXCEPTIONS
# The partitions' own exceptions apply to each instance as in its sign-off.
# A port of the partition is a pin of the instance here, so an exception
# from or to a port becomes one through that pin.
set channel [open [readable $::env(FLAT_PARTITION_SDC)]]
set text [string map {"\\\n" " "} [read $channel]]
close $channel
set applied 0
foreach line [split $text "\n"] {
    set line [string trim $line]
    if {![regexp {^(set_max_delay|set_min_delay|set_false_path|set_multicycle_path)\M} $line]} {
        continue
    }
    if {![regexp {get_(ports|pins|cells)} $line]} {
        eval $line
        incr applied
        continue
    }
    for {set pair 0} {$pair < $pairs} {incr pair} {
        set command $line
        set index 0
        while {[regexp -indices {(-from|-to|-through)\s+\[get_(ports|pins|cells) ([^\]]*)\]} $command whole option kind pattern]} {
            set option [string range $command {*}$option]
            set kind [string range $command {*}$kind]
            set names {}
            foreach name [lindex [string range $command {*}$pattern] 0] {
                lappend names u_pair$pair/$name
            }
            set objects [expr {$kind eq "cells" ? [get_cells -quiet $names] : [get_pins -quiet $names]}]
            if {![llength $objects]} {
                fail "a partition exception matches nothing in u_pair$pair: $line"
            }
            if {$kind eq "ports"} {
                set option -through
            }
            set ::exception_objects($pair,$index) $objects
            set command [string replace $command {*}$whole "$option \$::exception_objects($pair,$index)"]
            incr index
        }
        eval $command
        incr applied
    }
}
puts "flat_timing: $applied partition exceptions from $::env(FLAT_PARTITION_SDC)"

set_propagated_clock [all_clocks]

# CLOCK GATES IN SHIFT MODE
# The timer passes no rising clock edge through the kit's ICG cell while its
# SE pin is held at 1, which would leave every register behind a gate
# unclocked. SE is held at 0 instead. The enable is not constant, so the
# clock then passes every gate as the open gate passes it.
if {$mode eq "shift"} {
    set gate_pins {}
    foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
        foreach pin [get_pins -of_objects $gate] {
            if {[get_property $pin lib_pin_name] eq "SE"} {
                lappend gate_pins $pin
            }
        }
    }
    if {![llength $gate_pins]} {
        fail "no clock gate found"
    }
    set_case_analysis 0 $gate_pins
    puts "flat_timing: $mode $corner, SE held at 0 on [llength $gate_pins] clock gates"
}

# SLACK
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "flat_timing: %s %s worst setup %.1f ps, worst hold %.1f ps" $mode $corner $setup $hold]
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1

# SHIFT-MODE ENDPOINT CLASSES
# Timing scan_en as a signal adds its scan-enable pins, and the functional
# inputs of the scan flops, to the shift mode's endpoints. Each class gets its
# worst setup and hold, inside the partitions and in the top apart.
proc class_slack {kind pins} {
    set figures {}
    foreach delay {max min} {
        if {$kind eq "enable"} {
            set paths [find_timing_paths -from [get_ports scan_en] -to $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
        } else {
            set paths [find_timing_paths -to $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
        }
        set worst ""
        foreach path $paths {
            set slack [sta::time_sta_ui [$path slack]]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        if {$worst eq ""} {
            fail "no $delay path to the $kind pins"
        }
        lappend figures $worst
    }
    return $figures
}
if {$mode eq "shift"} {
    foreach kind {enable data} {
        set pin_name [expr {$kind eq "enable" ? "SE" : "D"}]
        set partition_pins {}
        set top_pins {}
        foreach pin [get_pins -hierarchical */$pin_name] {
            set cell [get_cells -of_objects $pin]
            if {![string match SDFH* [get_property [get_lib_cells -of_objects $cell] name]]} {
                continue
            }
            if {[string match u_pair* [get_full_name $pin]]} {
                lappend partition_pins $pin
            } else {
                lappend top_pins $pin
            }
        }
        foreach level {partition top} {
            set pins [set ${level}_pins]
            if {![llength $pins]} {
                fail "no scan flop $pin_name pins in the $level"
            }
            lassign [class_slack $kind $pins] setup_slack hold_slack
            puts [format "flat_timing: %s %s class %s %s pins (%d): worst setup %.1f ps, worst hold %.1f ps" \
                $mode $corner $level $pin_name [llength $pins] $setup_slack $hold_slack]
        }
    }
}
# PARTITION SCAN-ENABLE BUDGET
# The partition is signed off alone with a minimum input delay on scan_en,
# counted from the clock arrival of its own registers. That minimum is taken
# from the top's distribution of scan_en, so here, with the top's tree driving
# the pins, scan_en must reach each partition no sooner than that minimum
# after the mean clock arrival of the partition's registers, for each clock.
# The arrival is read at the pin's loads inside the partition, whose short
# wire the partition's own timing counts too.
proc partition_scan_enable_minimum {path} {
    set channel [open [readable $path]]
    set lines [split [read $channel] "\n"]
    close $channel
    set names {core clk_core rx clk_rx}
    set minimum {}
    foreach line $lines {
        if {[regexp {^set_input_delay \{\*\}\$(\w+) -min (\S+)( -add_delay)? \$scan_enable$} [string trim $line] -> name value]} {
            if {![dict exists $names $name]} {
                fail "unparsed scan_en input delay in $path: $line"
            }
            dict set minimum [dict get $names $name] $value
        }
    }
    foreach clock {clk_core clk_rx} {
        if {![dict exists $minimum $clock]} {
            fail "no minimum scan_en input delay against $clock in $path"
        }
    }
    return $minimum
}
proc earliest_arrival {pin clock} {
    set earliest ""
    sta::redirect_string_begin
    set failed [catch {report_arrival $pin} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        fail "no arrival of [get_full_name $pin]: $message"
    }
    foreach line [split $text "\n"] {
        if {[string trim $line] eq ""} {
            continue
        }
        if {![regexp {^\((\S+) (\^|v)\) r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] -> name edge rise_min rise_max fall_min fall_max]} {
            fail "unparsed arrival of [get_full_name $pin]: $line"
        }
        if {$name ne $clock || $edge ne "^"} {
            continue
        }
        foreach value [list $rise_min $fall_min] {
            # A transition that never arrives reads as dashes.
            if {[regexp {^-+$} $value]} {
                continue
            }
            if {![string is double -strict $value]} {
                fail "unparsed arrival of [get_full_name $pin]: $line"
            }
            if {$earliest eq "" || $value < $earliest} {
                set earliest $value
            }
        }
    }
    if {$earliest eq ""} {
        fail "scan_en reaches [get_full_name $pin] with no arrival from $clock"
    }
    return $earliest
}
if {$mode eq "shift"} {
    set budget [partition_scan_enable_minimum $::env(FLAT_PARTITION_SDC)]
    set short 0
    foreach clock {clk_core clk_rx} {
        set register_clocks [all_registers -clock [get_clocks $clock] -clock_pins]
        set worst ""
        for {set pair 0} {$pair < $pairs} {incr pair} {
            set sum 0.0
            set count 0
            foreach pin $register_clocks {
                if {![string match u_pair$pair/* [get_full_name $pin]]} {
                    continue
                }
                set sum [expr {$sum + [earliest_arrival $pin $clock]}]
                incr count
            }
            if {!$count} {
                fail "no register of u_pair$pair on $clock"
            }
            set mean [expr {$sum / $count}]
            set loads [get_pins -quiet -of_objects [get_nets -quiet u_pair$pair/scan_en] -filter direction==input]
            if {![llength $loads]} {
                fail "u_pair$pair/scan_en reaches no cell"
            }
            foreach load $loads {
                set offset [expr {[earliest_arrival $load $clock] - $mean}]
                if {$worst eq "" || $offset < $worst} {
                    set worst $offset
                    set where u_pair$pair
                }
            }
        }
        set minimum [dict get $budget $clock]
        puts [format "flat_timing: %s %s scan_en reaches the partitions %.1f ps after their mean %s arrival at the earliest (%s), against a minimum of %s ps" \
            $mode $corner $worst $clock $where $minimum]
        if {$worst < $minimum} {
            puts "flat_timing: scan_en reaches $where sooner than the partition's minimum input delay against $clock"
            set short 1
        }
    }
    if {$short} {
        puts "flat_timing: $mode $corner FAIL"
        exit 1
    }
}
if {$setup < 0 || $hold < 0} {
    puts "flat_timing: $mode $corner FAIL"
    exit 1
}
puts "flat_timing: $mode $corner PASS"
exit 0
