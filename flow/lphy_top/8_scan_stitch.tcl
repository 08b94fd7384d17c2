source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/stage.tcl
load_stage 7_spares

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK OF EACH SCAN FLOP
# The clock pin is traced back through clock gates and buffers to its port.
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

set flops(clk_core) {}
set flops(clk_rx) {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root ni {clk_core clk_rx}} {
        error "scan flop [$inst getName] is clocked from '$root'"
    }
    set box [$inst getBBox]
    lappend flops($root) [list $inst [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

proc serpentine {members} {
    set keyed {}
    foreach member $members {
        lassign $member inst x y
        set band [expr {int($y / $::scan_band)}]
        set key [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $inst $band $key]
    }
    return [lmap item [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {lindex $item 0}]
}

# STITCHING
# Each clock has its own chains. Its flops are cut west to east into one
# slice a chain, and each chain runs in bands of rows, west to east and back.
file mkdir $report_dir
set chain_report [open $report_dir/scan_chains.rpt w]
puts $chain_report "chain clock flops first last"
foreach {clock chains} [list clk_core $top_core_chains clk_rx $top_rx_chains] {
    set members [lsort -real -index 1 $flops($clock)]
    set per_chain [expr {int(ceil(double([llength $members]) / [llength $chains]))}]
    if {$per_chain > $max_chain_length} {
        error "[llength $members] flops on $clock need chains of $per_chain, over $max_chain_length"
    }
    set index 0
    foreach chain $chains {
        set order [serpentine [lrange $members $index [expr {$index + $per_chain - 1}]]]
        incr index $per_chain

        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set previous [$scan_in getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
            $scan_in connect $previous
        }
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
}
close $chain_report

# PARTITION CHAINS
# These pass from the ports to u_pair<k> and back with no top flop, through
# the buffers and inverter pairs that timing-driven placement may have put on
# them. Each net is listed with the number of inversions in front of it.
proc repeater {inst} {
    return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc inverter {inst} {
    return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

proc buffered_nets {net {inversions 0}} {
    set nets [list [list $net [expr {$inversions % 2}]]]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [repeater $inst]} {
            set inverting [inverter $inst]
            lappend nets {*}[buffered_nets [[$inst findITerm Y] getNet] [expr {$inversions + $inverting}]]
        }
    }
    return $nets
}

proc source_net {net {inversions 0}} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [repeater $inst]} {
            set inverting [inverter $inst]
            return [source_net [[$inst findITerm A] getNet] [expr {$inversions + $inverting}]]
        }
    }
    return [list $net [expr {$inversions % 2}]]
}

for {set k 0} {$k < 8} {incr k} {
    set partition [$block findInst u_pair$k]
    foreach local {0 1 2} {
        set chain [expr {3 * $k + $local}]
        set input [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set output [[$block findBTerm "scan_out\[$chain\]"] getNet]
        if {[list [[$partition findITerm "scan_in\[$local\]"] getNet] 0] ni [buffered_nets $input]} {
            error "scan_in\[$chain\] does not reach u_pair$k, or reaches it inverted"
        }
        if {[source_net $output] ne [list [[$partition findITerm "scan_out\[$local\]"] getNet] 0]} {
            error "scan_out\[$chain\] does not come from u_pair$k, or comes inverted"
        }
    }
}
puts "SCAN partition chains 0 to 23 reach their partitions"

save_stage 8_scan_stitch
