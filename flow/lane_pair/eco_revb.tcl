source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/stage.tcl
set clock_tree_built 1
read_libraries
read_db $::env(ECO_BASE)
read_constraints
set_dont_use $::dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $report_dir
set eco_report [open $report_dir/eco_revb.rpt w]

proc report {line} {
    puts $line
    puts $::eco_report $line
}

# The database keeps the escapes of the bracketed names, so they are
# compared without them.
proc band_flop {lane bit} {
    set pattern "g_lane\\\[$lane\\\].u_rd.rx_fill\\\[$bit\\\]*"
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one register for lane $lane rx_fill\[$bit\], found [llength $found]"
    }
    return [lindex $found 0]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# REVISION A CONE
# Each rx_fill register's D pin is traced back through logic to registers,
# ports and macros, and the size of the cone is reported.
proc fanin_cone {net} {
    set cone [dict create]
    set pending [list $net]
    set seen [dict create]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set driver [driver_of $net]
        if {$driver eq ""} {
            continue
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential] || [dict exists $cone [$inst getName]]} {
            continue
        }
        dict set cone [$inst getName] [$master getName]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend pending [$iterm getNet]
            }
        }
    }
    return $cone
}

set lanes {0 1}
set data_nets [dict create]
foreach lane $lanes {
    set cone [dict create]
    foreach bit {0 1 2} {
        set flop [band_flop $lane $bit]
        set net [[$flop findITerm D] getNet]
        dict set data_nets $lane $bit $net
        set bit_cone [fanin_cone $net]
        set cone [dict merge $cone $bit_cone]
        set driver [driver_of $net]
        report [format "CONE lane %d rx_fill\[%d\]: D net %s from %s (%s), %d cells" $lane $bit [$net getName] \
            [[$driver getInst] getName] [[[$driver getInst] getMaster] getName] [dict size $bit_cone]]
    }
    report [format "CONE lane %d: %d cells" $lane [dict size $cone]]
}

# INCREMENTAL GLOBAL ROUTE
# Started ahead of the edits, so that the router sees every changed net.
set_thread_count $::env(ROUTE_THREADS)
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# NEW LOGIC
# Revision A's band is 2 (010) only at EB_MID + 2 and 6 (110) only at
# EB_MID - 2, and these are the only values with bit 1 set and bit 0 clear.
# Revision B reports 0 there, so bits 1 and 2 are each ANDed with bit 0 in
# front of their registers. Reset still gives 0, and bit 0 is unchanged.
# An AO21 spare with B left on its tie-low net is the AND gate.
set change_limit 30
set spare_master AO21x1_ASAP7_75t_$spare_vt

proc free_spares {} {
    set free {}
    foreach inst [$::block getInsts] {
        if {![string match spare_*_gate_* [$inst getName]] || [[$inst getMaster] getName] ne $::spare_master} {
            continue
        }
        set unused 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL"} {
                set unused 0
            }
            if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_low [$net getName]])} {
                set unused 0
            }
        }
        if {$unused} {
            lappend free $inst
        }
    }
    return $free
}

proc nearest_spare {x y} {
    set best ""
    set best_distance 0
    foreach inst [free_spares] {
        lassign [centre_of $inst] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no free $::spare_master spare left"
    }
    return [list $best $best_distance]
}

proc rewire {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

set touched [dict create]
set gates 0
foreach lane $lanes {
    set bit0_net [dict get $data_nets $lane 0]
    foreach bit {1 2} {
        set flop [band_flop $lane $bit]
        set old_net [dict get $data_nets $lane $bit]
        lassign [centre_of $flop] flop_x flop_y
        lassign [nearest_spare $flop_x $flop_y] spare distance
        set low_net [[$spare findITerm B] getNet]

        # dont_touch is lifted for the edit and set again, so that later
        # repair leaves the gate alone.
        $spare setDoNotTouch 0

        set new_net [odb::dbNet_create $block eco_revb_lane${lane}_rx_fill_$bit]
        rewire [$spare findITerm A1] $old_net
        rewire [$spare findITerm A2] $bit0_net
        [$spare findITerm Y] connect $new_net
        rewire [$flop findITerm D] $new_net
        $spare setDoNotTouch 1

        foreach net [list $old_net $bit0_net $new_net $low_net] {
            dict set touched [$net getName] $net
        }
        incr gates
        report [format "GATE lane %d rx_fill\[%d\]: %s (%s) A1=%s A2=%s B=%s Y=%s, %.1f um from the register" \
            $lane $bit [$spare getName] [[$spare getMaster] getName] [$old_net getName] [$bit0_net getName] \
            [$low_net getName] [$new_net getName] $distance]
    }
}
report "GATES $gates of at most $change_limit"
if {$gates > $change_limit} {
    error "the band change takes $gates gates, over the limit of $change_limit"
}

# ROUTING
# The old wires of every touched net are removed, so that only those nets
# are routed anew on top of revision A's wiring.
foreach name [lsort [dict keys $touched]] {
    set net [dict get $touched $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
report "ROUTE [dict size $touched] nets rerouted: [lsort [dict keys $touched]]"
set congestion_report $report_dir/eco_revb.congestion.rpt
file delete $congestion_report
global_route -end_incremental -congestion_report_file $congestion_report
if {[file exists $congestion_report]} {
    error "global route overflow, see $congestion_report"
}

set drc_report $report_dir/eco_revb.drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -verbose 1

set markers 0
if {[file exists $drc_report]} {
    set file [open $drc_report]
    foreach line [split [read $file] "\n"] {
        if {[string match "violation type*" $line]} {
            incr markers
        }
    }
    close $file
}
report "ROUTE $markers router markers"
close $eco_report
if {$markers > 0} {
    error "$markers router markers left, see $drc_report"
}

# Written before extraction, as revision A's final database is.
save_stage final

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner {SS FF} {
    write_spef $run_dir/final_$corner.spef
    read_spef -corner $corner $run_dir/final_$corner.spef
}

# SIGN-OFF TIMING
report_stage eco_revb
file delete $report_dir/eco_revb.skew.rpt
foreach corner {SS FF} {
    report_clock_skew -corner $corner -digits 1 >> $report_dir/eco_revb.skew.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $report_dir/eco_revb.electrical.rpt
