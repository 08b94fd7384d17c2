source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/stage.tcl
load_stage 10_detail_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the registers. Their clock pins come off before the tree and
# go onto the nearest leaf of their own gated branch after it.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    foreach pin $sram_clock_pins {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        lappend sram_clocks [list $iterm $net]
        $iterm disconnect
        puts "CTS [$inst getName]/$pin off [$net getName]"
    }
}

# TREE
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable \
    -repair_clock_nets

# LEAVES UNDER EACH SRAM CLOCK
# Walks down from the net the pin was on, through tree buffers, to the nets
# that clock registers. Inverting branches are skipped.
proc register_leaves {net} {
    set leaves {}
    set pending [list [list $net 0]]
    while {[llength $pending] > 0} {
        set pending [lassign $pending item]
        lassign $item net inversions
        set is_leaf 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            set name [$master getName]
            if {[string match SDF* $name] || [string match DFF* $name]} {
                set is_leaf 1
            } elseif {[regexp {^(BUF|INV|HB)} $name]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [list [$output getNet] [expr {$inversions + [string match INV* $name]}]]
                    }
                }
            }
        }
        if {$is_leaf && $inversions % 2 == 0} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

foreach item $sram_clocks {
    lassign $item iterm net
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach leaf [register_leaves $net] {
        set driver [driver_of $leaf]
        if {$driver eq "NULL"} {
            continue
        }
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no register leaf under [$net getName] for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    $iterm connect $best
    puts [format "CTS %s/%s on %s, %.1f um from its driver" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [$best getName] [expr {double($best_distance) / $dbu}]]
}

# PORT BUDGETS AFTER THE TREE
# The SDC is read again so that port delays count from the mean register
# arrival of the built tree.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
file mkdir $report_dir
report_clock_skew -digits 1 > $report_dir/11_cts.skew.rpt
report_clock_latency -digits 1 >> $report_dir/11_cts.skew.rpt

# TIMING REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 11_cts
save_stage 11_cts
