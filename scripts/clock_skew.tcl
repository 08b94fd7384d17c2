# INPUTS
set level $::env(SKEW_LEVEL)
set corner $::env(SKEW_CORNER)
set status 0

proc miss {text} {
    puts "clock_skew: $text"
    set ::status 1
}

proc finish {} {
    puts [expr {$::status ? "clock_skew: FAIL" : "clock_skew: PASS"}]
    exit $::status
}

proc readable {path} {
    if {$path eq "" || ![file readable $path]} {
        miss "cannot read [expr {$path eq "" ? "an unnamed file" : $path}]"
        finish
    }
    return $path
}

# DESIGN
set lefs [concat [list $::env(TECH_LEF)] $::env(CELL_LEFS) $::env(MACRO_LEFS)]
set libs [concat $::env(SKEW_LIBS) $::env(MACRO_LIBS)]
if {$level eq "lphy_top"} {
    lappend lefs $::env(PARTITION_LEF)
    lappend libs $::env(PARTITION_LIB)
}
foreach lef $lefs {
    read_lef [readable $lef]
}
foreach lib $libs {
    read_liberty [readable $lib]
}
read_def [readable $::env(SKEW_DEF)]

# The port references of the SDC follow the built tree.
set ::clock_tree_built 1
read_sdc [readable $::env(SKEW_SDC)]
set_propagated_clock [all_clocks]

# PARASITICS
set spef [expr {[info exists ::env(SKEW_SPEF)] ? $::env(SKEW_SPEF) : ""}]
if {$spef ne ""} {
    read_spef [readable $spef]
    puts "clock_skew: $level at $corner, parasitics from $spef"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    puts "clock_skew: $level at $corner, parasitics estimated from placement"
}

# PARTITION INSERTION DELAY
# A partition's registers sit behind its own tree, whose delay the timing
# view gives as clock tree path tables over the clock pin's input slew.
proc lib_tables {path} {
    set file [open $path]
    set text [read $file]
    close $file
    set templates [dict create]
    foreach {- name axis} [regexp -all -inline {lu_table_template\s*\((\w+)\)\s*\x7b[^\x7d]*?index_1\s*\(\"([^\"]*)\"} $text] {
        dict set templates $name [split [string map {" " ""} $axis] ,]
    }
    set tables [dict create]
    foreach chunk [lrange [split [string map [list "pin(" \x01] $text] \x01] 1 end] {
        if {![regexp {^\s*\"?(\w+)} $chunk - pin]} continue
        foreach kind {min max} {
            set pattern "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\((\\w+)\\)\\s*\\x7b\\s*values\\(\"(\[^\"\]*)\""
            if {[regexp $pattern $chunk - template values]} {
                dict set tables $pin $kind [list [dict get $templates $template] [split [string map {" " ""} $values] ,]]
            }
        }
    }
    return $tables
}

proc interpolate {table x} {
    lassign $table axis values
    set last [expr {[llength $axis] - 1}]
    for {set i 0} {$i < $last - 1 && $x > [lindex $axis [expr {$i + 1}]]} {incr i} {}
    set x0 [lindex $axis $i]
    set x1 [lindex $axis [expr {$i + 1}]]
    set y0 [lindex $values $i]
    set y1 [lindex $values [expr {$i + 1}]]
    return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

set insertion [dict create]
set partitions {}
if {$level eq "lphy_top"} {
    set partitions {lane_pair}
    set insertion [lib_tables [readable $::env(PARTITION_LIB)]]
    if {[dict size $insertion] == 0} {
        miss "$::env(PARTITION_LIB) has no clock tree path tables"
        finish
    }
}

# PORT REGISTERS
# Clocks, resets, scan and static ports reach every register or none that
# matters, so only the data ports count.
set skipped {clk_core clk_rx rst_core_n rst_rx_n scan_en test_mode scan_in* scan_out* pair_id*}
set data_inputs {}
foreach port [all_inputs] {
    set name [get_name $port]
    if {[lsearch -glob $skipped [regsub {\[.*} $name ""]] < 0 && [lsearch -glob $skipped $name] < 0} {
        lappend data_inputs $port
    }
}
set data_outputs {}
foreach port [all_outputs] {
    if {![string match scan_out* [get_name $port]]} {
        lappend data_outputs $port
    }
}

set clock_pins [dict create]
proc add_clock_pins {pins} {
    foreach pin $pins {
        dict set ::clock_pins [get_full_name $pin] $pin
    }
}

# Clock gates hold a latch but are part of the tree, not its sinks.
proc register_clock_pins {inst} {
    if {[string match ICG* [get_property $inst ref_name]]} {
        return {}
    }
    return [get_pins -quiet -of_objects $inst -filter "is_register_clock"]
}

# A partition pin reached from a port is timed against one of its clocks,
# which its path names.
proc macro_clock_pin {pin direction} {
    set path [lindex [find_timing_paths -path_delay max $direction $pin] 0]
    if {$path eq ""} {
        return ""
    }
    return [get_property $path [expr {$direction eq "-to" ? "endpoint_clock_pin" : "startpoint_clock_pin"}]]
}

foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
    if {[get_property $pin is_port]} continue
    set inst [get_cells -of_objects $pin]
    set registers [register_clock_pins $inst]
    if {[llength $registers]} {
        add_clock_pins $registers
    } elseif {[get_property $inst ref_name] in $partitions && [set clock_pin [macro_clock_pin $pin -to]] ne ""} {
        add_clock_pins $clock_pin
    }
}
foreach pin [get_fanin -to $data_outputs -startpoints_only -flat] {
    if {[get_property $pin is_port]} continue
    set inst [get_cells -of_objects $pin]
    set registers [register_clock_pins $inst]
    if {[llength $registers]} {
        add_clock_pins $registers
    } elseif {[get_property $inst ref_name] in $partitions && [dict exists $insertion [get_property $pin lib_pin_name]]} {
        add_clock_pins $pin
    }
}
if {[dict size $clock_pins] == 0} {
    miss "no register reaches a data port"
    finish
}

# ARRIVALS
# Each register's arrival is taken midway between its early and late rise.
set arrivals [dict create]
dict for {name pin} $clock_pins {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq "" || abs($late) > 1e6} {
        miss "no clock arrival at $name"
        continue
    }
    set lib_pin [get_property $pin lib_pin_name]
    if {[dict exists $insertion $lib_pin]} {
        set slew [get_property $pin slew_max]
        set inner_early [interpolate [dict get $insertion $lib_pin min] $slew]
        set inner_late [interpolate [dict get $insertion $lib_pin max] $slew]
        puts [format "clock_skew: %s inner insertion %.1f to %.1f ps at %.1f ps slew" $name $inner_early $inner_late $slew]
        set early [expr {$early + $inner_early}]
        set late [expr {$late + $inner_late}]
    }
    foreach clock [get_property $pin clocks] {
        dict set arrivals [get_name $clock] $name [expr {($early + $late) / 2.0}]
    }
}

# SPREAD PER CLOCK
# A register passes within 5% of the period or 30 ps of the mean, whichever
# is larger, as the sign-off judges ASAP7.
dict for {clock registers} $arrivals {
    set period [get_property [get_clocks $clock] period]
    set bar [expr {max(30.0, 0.05 * $period)}]
    set values [dict values $registers]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts [format "clock_skew: %s %s: %d port registers, arrival mean %.1f ps, min %.1f, max %.1f, spread %.1f, bar %.1f ps from the mean" \
        $level $clock [llength $values] $mean $low $high [expr {$high - $low}] $bar]
    set far 0
    foreach {name value} [lsort -stride 2 -index 1 -real -decreasing [concat {*}[lmap {name value} $registers {list $name [expr {abs($value - $mean)}]}]]] {
        if {$value > $bar} {
            incr far
            if {$far <= 10} {
                miss [format "%s %s is %.1f ps from the mean of %s" $level $name $value $clock]
            }
        }
    }
    if {$far > 10} {
        miss "[expr {$far - 10}] more registers of $clock beyond the bar"
    }
}
finish
