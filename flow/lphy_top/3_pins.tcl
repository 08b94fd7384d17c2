source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/stage.tcl
load_stage 2_partitions

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set geometry [floorplan_geometry]
dict with geometry {}

# Pins sit on M5 tracks, a whole number of tracks apart and centred on x.
proc place_row {pins centre step y} {
    set pitch [expr {$step * $::pin_track}]
    set first [expr {$centre - $pitch * ([llength $pins] - 1) / 2.0}]
    set first [expr {0.012 + round(($first - 0.012) / $::pin_track) * $::pin_track}]
    set x $first
    foreach pin $pins {
        place_pin -pin_name $pin -layer $::pin_layer -location [list $x $y] -pin_size [list $::pin_width $::pin_depth]
        set x [expr {$x + $pitch}]
    }
    return [list $first [expr {$x - $pitch}]]
}

proc partition_x {lane} {
    return [lindex $::partition_xs [expr {$lane / 2}]]
}

set north_y [expr {$die_height - $pin_depth / 2}]
set south_y [expr {$pin_depth / 2}]
set half [expr {$partition_width / 2}]

# NORTH EDGE, LANE MAJOR
# Lane l carries beat bits 8l + 128j + i, the order of its own 64-bit word.
for {set lane 0} {$lane < 16} {incr lane} {
    set bits {}
    for {set j 0} {$j < 8} {incr j} {
        for {set i 0} {$i < 8} {incr i} {
            lappend bits [expr {8 * $lane + 128 * $j + $i}]
        }
    }
    set pins [concat [lmap bit $bits {format {tx_beat_data[%d]} $bit}] [lmap bit $bits {format {rx_beat_data[%d]} $bit}]]
    set span_x0 [expr {[partition_x $lane] + ($lane % 2) * $half}]
    lassign [place_row $pins [expr {$span_x0 + $half / 2}] $lane_pin_step $north_y] first last
    if {$first < $span_x0 || $last > $span_x0 + $half} {
        error "lane $lane pins leave its span of $span_x0 um"
    }
}

# NORTH EDGE, CENTRE GROUP
set centre_pins {tx_beat_valid tx_beat_cfg tx_beat_ready rx_beat_valid rx_beat_status}
for {set chain 0} {$chain < 34} {incr chain} {
    lappend centre_pins "scan_in\[$chain\]"
}
lappend centre_pins clk_core rst_core_n scan_en test_mode
for {set chain 0} {$chain < 34} {incr chain} {
    lappend centre_pins "scan_out\[$chain\]"
}
set centre_x0 [expr {[lindex $partition_xs 3] + $partition_width}]
set centre_x1 [lindex $partition_xs 4]
lassign [place_row $centre_pins [expr {($centre_x0 + $centre_x1) / 2}] $centre_pin_step $north_y] first last
if {$first < $centre_x0 || $last > $centre_x1} {
    error "the centre group does not fit between u_pair3 and u_pair4"
}

# SOUTH EDGE UNDER THE PARTITION PINS
# Each PHY pin takes the x of the partition pin that its net reaches, directly
# or through its PIPE receive flop and inverter, so the south-strip buffer and
# the flop only have to go straight up.
proc partition_pin {net {depth 0}} {
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $::partition_master} {
            return $iterm
        }
    }
    if {$depth == 3} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                set found [partition_pin [$output getNet] [expr {$depth + 1}]]
                if {$found ne ""} {
                    return $found
                }
            }
        }
    }
    return ""
}

set south_count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match pipe_* $name]} {
        continue
    }
    set target [partition_pin [$bterm getNet]]
    if {$target eq ""} {
        error "$name reaches no partition pin"
    }
    set box [$target getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    place_pin -pin_name $name -layer $pin_layer -location [list $x $south_y] -pin_size [list $pin_width $pin_depth]
    incr south_count
}
puts "PINS $south_count PHY pins on the south edge"

# RECEIVE CLOCK BESIDE THE NOTCH
set gap_x [expr {([lindex $partition_xs 3] + $partition_width + $notch_x0) / 2}]
place_row {clk_rx rst_rx_n} $gap_x $centre_pin_step $south_y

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
