read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
# Only the top's DEFs place partitions, and the partition's views may not be
# built when only lane_pair cases run.
if {[info exists ::env(PARTITION_LEF)] && [file readable $::env(PARTITION_LEF)]} {
    read_lef $::env(PARTITION_LEF)
}
read_def $::env(CASE_SOURCE)

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set case $::env(CASE)

# HELPERS
proc dbu {microns} {
    return [expr {int(round($microns * $::dbu))}]
}

# Fixed macros refuse to move, so every instance found here is released.
proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    $inst setPlacementStatus PLACED
    return $inst
}

# Moves the first pin shape of a port to a new box, on a new layer if given.
proc move_pin {name x0 y0 x1 y1 {layer ""}} {
    set bterm [$::block findBTerm $name]
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    if {$layer eq ""} {
        set layer [[$box getTechLayer] getName]
    }
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$::tech findLayer $layer] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    $bpin setPlacementStatus PLACED
}

# The origin of a flipped instance moves, so its box is put back in place.
proc flip {inst orient} {
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    $inst setOrient $orient
    $inst setLocation $x $y
    set box [$inst getBBox]
    if {[$box xMin] != $x || [$box yMin] != $y} {
        $inst setLocation [expr {2 * $x - [$box xMin]}] [expr {2 * $y - [$box yMin]}]
    }
}

proc pin_box {name} {
    set box [lindex [[lindex [[$::block findBTerm $name] getBPins] 0] getBoxes] 0]
    return [list [expr {double([$box xMin]) / $::dbu}] [expr {double([$box yMin]) / $::dbu}] \
        [expr {double([$box xMax]) / $::dbu}] [expr {double([$box yMax]) / $::dbu}]]
}

# The scan input pin that a net drives directly.
# Port buffers may stand between a scan port and its first flop, so the
# search follows buffers and inverters.
proc scan_input_on {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set next ""
        foreach iterm [$net getITerms] {
            set pin [[$iterm getMTerm] getName]
            set master [[$iterm getInst] getMaster]
            if {$pin eq "SI"} {
                return $iterm
            }
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [$master getName]]} {
                set next [[[$iterm getInst] findITerm Y] getNet]
            }
        }
        if {$next eq ""} {
            break
        }
        set net $next
    }
    error "net [$net getName] reaches no scan input through buffers"
}

proc die_box {} {
    set die [$::block getDieArea]
    return [list [expr {double([$die xMin]) / $::dbu}] [expr {double([$die yMin]) / $::dbu}] \
        [expr {double([$die xMax]) / $::dbu}] [expr {double([$die yMax]) / $::dbu}]]
}

# CASES
switch -- $case {
    utilization_final -
    not_stitched -
    stitched_but_skipped {
    }
    sram_flipped {
        flip [find_inst {g_lane\[1\].u_ram.u_sram}] R0
    }
    pin_north {
        lassign [pin_box {pipe_rx_data[0]}] x0 y0 x1 y1
        set top [lindex [die_box] 3]
        move_pin {pipe_rx_data[0]} $x0 [expr {$top - ($y1 - $y0)}] $x1 $top
    }
    pin_wrong_half {
        lassign [pin_box {pipe_tx_data[127]}] x0 y0 x1 y1
        move_pin {pipe_tx_data[127]} 2.0 $y0 [expr {2.0 + $x1 - $x0}] $y1
    }
    pin_layer {
        lassign [pin_box {lane_status[0]}] x0 y0 x1 y1
        move_pin {lane_status[0]} $x0 $y0 $x1 $y1 M6
    }
    cell_in_halo {
        set sram [find_inst {g_lane\[0\].u_ram.u_sram}]
        set box [$sram getBBox]
        set inst [find_inst {g_lane\[0\].u_lane_on_sync.q$_DFF_P_}]
        $inst setLocation [expr {[$box xMin] - [dbu 0.6]}] [expr {[$box yMin] + [dbu 5.4]}]
    }
    utilization_high {
        set master [$db findMaster BUFx24_ASAP7_75t_L]
        for {set i 0} {$i < 1000} {incr i} {
            set inst [odb::dbInst_create $block $master extra_$i]
            $inst setLocation [dbu 1.08] [dbu 1.08]
            $inst setPlacementStatus PLACED
        }
    }
    utilization_low {
        set removed 0.0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {$removed > 400.0 || [$master getType] ne "CORE" || [regexp {^(SDF|DFF|ICG|TIE)} [$master getName]] || [string match spare_* [$inst getName]]} {
                continue
            }
            set removed [expr {$removed + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
            odb::dbInst_destroy $inst
        }
    }
    chain_broken {
        set net [[$block findBTerm {scan_in[1]}] getNet]
        for {set i 0} {$i < 10} {incr i} {
            set flop [[scan_input_on $net] getInst]
            set net [[$flop findITerm QN] getNet]
        }
        [$flop findITerm SI] disconnect
    }
    chain_clock {
        set net [[$block findBTerm {scan_in[0]}] getNet]
        for {set i 0} {$i < 5} {incr i} {
            set flop [[scan_input_on $net] getInst]
            set net [[$flop findITerm QN] getNet]
        }
        set clock [$flop findITerm CLK]
        $clock disconnect
        $clock connect [[$block findBTerm clk_rx] getNet]
    }
    chain_long {
        set first [[scan_input_on [[$block findBTerm {scan_in[0]}] getNet]] getInst]
        set net [[$first findITerm QN] getNet]
        set next [scan_input_on $net]
        $next disconnect
        set master [$db findMaster SDFHx1_ASAP7_75t_L]
        set clock [[$first findITerm CLK] getNet]
        set location [$first getLocation]
        for {set i 0} {$i < 700} {incr i} {
            set flop [odb::dbInst_create $block $master extra_flop_$i]
            $flop setLocation {*}$location
            $flop setPlacementStatus PLACED
            [$flop findITerm CLK] connect $clock
            [$flop findITerm SI] connect $net
            set net [odb::dbNet_create $block extra_scan_$i]
            [$flop findITerm QN] connect $net
        }
        $next connect $net
    }
    chain_sync_end {
        set sync [find_inst {g_lane\[0\].u_lane_on_sync.stage1$_DFF_P_}]
        set before [[$sync findITerm SI] getNet]
        set after [[$sync findITerm QN] getNet]
        set successor [scan_input_on $after]
        $successor disconnect
        $successor connect $before
        set port [$block findBTerm {scan_out[2]}]
        set last [$port getNet]
        $port disconnect
        [$sync findITerm SI] disconnect
        [$sync findITerm SI] connect $last
        $port connect $after
    }
    unchained_flop {
        set net [[$block findBTerm {scan_in[0]}] getNet]
        for {set i 0} {$i < 20} {incr i} {
            set flop [[scan_input_on $net] getInst]
            set net [[$flop findITerm QN] getNet]
        }
        set before [[$flop findITerm SI] getNet]
        set successor [scan_input_on $net]
        $successor disconnect
        $successor connect $before
        [$flop findITerm SI] disconnect
    }
    supply_layer {
        set net [$block findNet VDD]
        set wire [odb::dbSWire_create $net ROUTED]
        lassign [die_box] x0 y0 x1 y1
        odb::dbSBox_create $wire [$tech findLayer M6] [dbu [expr {$x0 + 2}]] [dbu [expr {$y1 / 2}]] \
            [dbu [expr {$x1 - 2}]] [dbu [expr {$y1 / 2 + 0.5}]] STRIPE
    }
    routing_layers {
        set directory $::env(CASE_FLOW_DIR)/lane_pair
        file mkdir $directory
        foreach file [glob $::env(CHECK_FLOW_DIR)/lane_pair/*.tcl] {
            set handle [open $file]
            set text [read $handle]
            close $handle
            regsub -line {^set signal_layers .*$} $text {set signal_layers M2-M7} text
            set handle [open $directory/[file tail $file] w]
            puts -nonewline $handle $text
            close $handle
        }
    }
    spares_far {
        foreach inst [$block getInsts] {
            if {[string match spare_0_* [$inst getName]]} {
                odb::dbInst_destroy $inst
            }
        }
    }
    spares_area {
        foreach inst [$block getInsts] {
            if {[string match spare_*_gate_* [$inst getName]]} {
                odb::dbInst_destroy $inst
            }
        }
    }
    top_partition_flipped {
        flip [find_inst u_pair5] MY
    }
    top_partition_swapped {
        set west [find_inst u_pair1]
        set east [find_inst u_pair2]
        set west_location [$west getLocation]
        $west setLocation {*}[$east getLocation]
        $east setLocation {*}$west_location
    }
    top_channel_wide {
        set inst [find_inst u_pair0]
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x - [dbu 5.0]}] $y
    }
    top_pin_in_notch {
        lassign [pin_box {pipe_tx_data[512]}] x0 y0 x1 y1
        move_pin {pipe_tx_data[512]} 250.0 $y0 [expr {250.0 + $x1 - $x0}] $y1
    }
    top_pin_wrong_lane {
        lassign [pin_box {pipe_rx_data[0]}] x0 y0 x1 y1
        move_pin {pipe_rx_data[64]} $x0 $y0 $x1 $y1
    }
    top_notch_row {
        set site [[lindex [$block getRows] 0] getSite]
        odb::dbRow_create $block ROW_NOTCH $site [dbu 240.0] [dbu 10.8] R0 HORIZONTAL 20 [$site getWidth]
    }
    default {
        error "unknown case $case"
    }
}

write_def $::env(CASE_OUT)
puts "case $case written"
