source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/stage.tcl
load_stage 7_spares

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK DOMAIN OF EACH SCAN FLOP
# The clock pin is traced back through gates and buffers to its port.
proc clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set next ""
        foreach pin {CLK A} {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                set next [$iterm getNet]
                break
            }
        }
        if {$next eq ""} {
            return ""
        }
        set net $next
    }
    return ""
}

set flops [dict create]
set root_of [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    dict set root_of $inst $root
    set box [$inst getBBox]
    dict lappend flops $root [list $inst [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
foreach root [dict keys $flops] {
    if {$root ni {clk_core clk_rx}} {
        error "[llength [dict get $flops $root]] scan flops are clocked from '$root'"
    }
}

# A first synchronizer stage takes its data, through buffers at most, from a
# port or from a flop of the other domain.
proc first_stage {inst} {
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return 1
        }
        set source ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set source [$iterm getInst]
            }
        }
        if {$source eq ""} {
            return 0
        }
        if {[dict exists $::root_of $source]} {
            return [expr {[dict get $::root_of $source] ne [dict get $::root_of $inst]}]
        }
        if {![regexp {^(BUF|INV|HB)} [[$source getMaster] getName]]} {
            return 0
        }
        set net [[$source findITerm A] getNet]
    }
    return 0
}

# CHAIN ORDER
# clk_core splits into a west and an east chain. Each chain runs in bands
# of rows, west to east and back.
proc serpentine {members} {
    set keyed {}
    foreach member $members {
        lassign $member inst x y
        set band [expr {int($y / $::scan_band)}]
        set key [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $inst $band $key]
    }
    set order {}
    foreach item [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {
        lappend order [lindex $item 0]
    }
    return $order
}

set core_flops [lsort -real -index 1 [dict get $flops clk_core]]
set half [expr {[llength $core_flops] / 2}]
set members [dict create \
    0 [lrange $core_flops 0 [expr {$half - 1}]] \
    1 [lrange $core_flops $half end] \
    2 [dict get $flops clk_rx]]

# STITCHING
file mkdir $report_dir
set chain_report [open $report_dir/scan_chains.rpt w]
puts $chain_report "chain clock flops first last"
foreach {chain clock} $scan_chains {
    set order [serpentine [dict get $members $chain]]
    if {[llength $order] > $max_chain_length} {
        error "chain $chain holds [llength $order] flops, over $max_chain_length"
    }
    for {set last [expr {[llength $order] - 1}]} {$last >= 0 && [first_stage [lindex $order $last]]} {incr last -1} {}
    if {$last < 0} {
        error "chain $chain has no flop to end on"
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block [$inst getName]_scan]
        }
        set previous [$output getNet]
    }

    # The RTL ties the scan output low: the tie cell goes and the port
    # takes the last flop's output.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$port getNet]
    $port disconnect
    if {$old_net ne "NULL"} {
        foreach iterm [$old_net getITerms] {
            set inst [$iterm getInst]
            if {[string match TIE* [[$inst getMaster] getName]] && [llength [$old_net getITerms]] == 1} {
                odb::dbInst_destroy $inst
            }
        }
        if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
            odb::dbNet_destroy $old_net
        }
    }
    $port connect $previous
    puts $chain_report "$chain $clock [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
    puts "SCAN chain $chain on $clock: [llength $order] flops"
}
close $chain_report

save_stage 8_scan_stitch
