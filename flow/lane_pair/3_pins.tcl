source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/stage.tcl
load_stage 2_macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# PORT BITS BY BUS
set buses [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    if {![regexp {^(\w+)\[(\d+)\]$} $name -> bus index]} {
        set bus $name
        set index -1
    }
    dict lappend buses $bus [list $index $name]
}

proc bits_of {bus} {
    set bits {}
    foreach pair [lsort -integer -index 0 [dict get $::buses $bus]] {
        lappend bits [lindex $pair 1]
    }
    return $bits
}

# Vectors hold local lane 0 in the low half.
proc lane_half {bus lane} {
    set bits [bits_of $bus]
    set half [expr {[llength $bits] / 2}]
    if {$lane == 0} {
        return [lrange $bits 0 [expr {$half - 1}]]
    }
    return [lrange $bits $half end]
}

# ORDER ALONG EACH EDGE
set south {}
foreach lane {0 1} {
    foreach bus $lane_buses_south {
        lappend south {*}[lane_half $bus $lane]
    }
}
set others {}
foreach bus [lsort [dict keys $buses]] {
    if {$bus ni [concat $lane_buses_south $lane_buses_north $centre_ports $scan_ports]} {
        lappend others {*}[bits_of $bus]
    }
}
set north [list]
foreach bus $lane_buses_north {
    lappend north {*}[lane_half $bus 0]
}
lappend north {*}$others
foreach bus [concat $centre_ports $scan_ports] {
    lappend north {*}[bits_of $bus]
}
foreach bus $lane_buses_north {
    lappend north {*}[lane_half $bus 1]
}

# PLACEMENT ON M5 TRACKS
# Pins are spread evenly over the edge, a whole number of tracks apart.
proc place_edge {pins y} {
    set count [llength $pins]
    set tracks [expr {int(($::die_width - 2 * $::core_margin) / $::pin_track)}]
    set step [expr {$tracks / $count}]
    if {$step < 2} {
        error "[llength $pins] pins do not fit on an edge of $::die_width um"
    }
    set first [expr {int($::core_margin / $::pin_track) + ($tracks - $step * ($count - 1)) / 2}]
    set index 0
    foreach pin $pins {
        set x [expr {0.012 + ($first + $index * $step) * $::pin_track}]
        place_pin -pin_name $pin -layer $::pin_layer -location [list $x $y] \
            -pin_size [list $::pin_width $::pin_depth]
        incr index
    }
    puts [format "PINS %d at %.3f um, y %.3f" $count [expr {$step * $::pin_track}] $y]
}

place_edge $south [expr {$pin_depth / 2}]
place_edge $north [expr {$die_height - $pin_depth / 2}]

set unplaced 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        puts "PINS unplaced: [$bterm getName]"
        incr unplaced
    }
}
if {$unplaced > 0} {
    error "$unplaced ports have no pin"
}

save_stage 3_pins
