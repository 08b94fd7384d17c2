source [file join [file dirname [info script]] check_common.tcl]

# CELLS AND NETS
proc buffer_polarity {inst} {
    set name [[$inst getMaster] getName]
    if {[regexp {^(INV|CKINV)} $name]} {
        return 1
    }
    if {[regexp {^(BUF|HB|CKBUF)} $name]} {
        return 0
    }
    return ""
}

proc pin_of {inst direction} {
    foreach iterm [$inst getITerms] {
        if {$direction eq "in" && [$iterm isInputSignal]} {
            return $iterm
        }
        if {$direction eq "out" && [$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_flop {inst} {
    return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

# The clock pin is traced back through buffers, inverters and clock gates.
proc clock_root {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set clock_pin [$driver findITerm CLK]
        if {[string match ICG* [[$driver getMaster] getName]] && $clock_pin ne "NULL"} {
            set net [$clock_pin getNet]
        } elseif {[buffer_polarity $driver] ne ""} {
            set net [[pin_of $driver in] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Scan inputs reached from a net through buffers and inverters, each with the
# number of inversions on the way.
proc scan_sinks {net} {
    set found {}
    set queue [list [list $net 0]]
    set seen [dict create]
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] net inversions
        set queue [lrange $queue 1 end]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[regexp {^scan_out\[\d+\]$} [$bterm getName]]} {
                lappend found [list port $bterm $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[[$inst getMaster] isBlock]} {
                if {[regexp {^scan_in\[\d+\]$} $pin]} {
                    lappend found [list block $iterm $inversions]
                }
                continue
            }
            if {$pin eq "SI"} {
                lappend found [list flop $inst $inversions]
                continue
            }
            set polarity [buffer_polarity $inst]
            set output [pin_of $inst out]
            if {$polarity ne "" && $output ne "" && [$output getNet] ne "NULL"} {
                lappend queue [list [$output getNet] [expr {$inversions + $polarity}]]
            }
        }
    }
    return $found
}

run_check {
    load_design
    set settings [flow_settings $level]
    set die [box_of [$block getDieArea]]
    lassign $die die_x0 die_y0 die_x1 die_y1
    set core [box_of [$block getCoreArea]]
    set notch {}
    if {$level eq "lphy_top"} {
        set notch [notch_box]
    }
    set top_layer [dict get {lane_pair M5 lphy_top M7} $level]
    set supply_top_layer [dict get {lane_pair M5 lphy_top M9} $level]
    set top_level [[$tech findLayer $top_layer] getRoutingLevel]

    # UTILIZATION
    set cell_area 0.0
    set tap_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        set type [$master getType]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {$type eq "CORE_WELLTAP"} {
            set tap_area [expr {$tap_area + $area}]
        } elseif {[string match CORE* $type] && $type ne "CORE_SPACER" && ![regexp {^(FILL|DECAP)} [$master getName]]} {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    lassign $core core_x0 core_y0 core_x1 core_y1
    set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
    if {$notch ne ""} {
        set margin [expr {$core_x0 - $die_x0}]
        lassign $notch notch_x0 notch_y0 notch_x1 notch_y1
        set keep_out [list [expr {$notch_x0 - $margin}] $notch_y0 [expr {$notch_x1 + $margin}] [expr {$notch_y1 + $margin}]]
        set core_area [expr {$core_area - [overlap_area $core $keep_out]}]
    }
    set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
    set stage [setting CHECK_STAGE detailed]
    if {$stage ni {global detailed final}} {
        error "unknown stage '$stage', expected global, detailed or final"
    }
    puts [format "utilization %.1f%% at the %s stage (cells %.1f, taps %.1f, macros %.1f over a core of %.1f um2)" \
        $utilization $stage $cell_area $tap_area $macro_area $core_area]
    if {$level eq "lane_pair"} {
        set limits [expr {$stage eq "final" ? {51.0 53.0} : {40.0 53.0}}]
        lassign $limits low high
        if {$utilization < $low || $utilization > $high} {
            miss utilization [format "%.1f%% is outside %.0f to %.0f%% for the %s stage" $utilization $low $high $stage]
        }
    }

    # SRAM HALOS
    set srams {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
            lappend srams $inst
        }
    }
    if {[llength $srams] > 0} {
        set halo_x [setting CHECK_SRAM_HALO [$settings eval {expr {[info exists sram_halo_x] ? $sram_halo_x : ""}}]]
        set halo_y [setting CHECK_SRAM_HALO [$settings eval {expr {[info exists sram_halo_y] ? $sram_halo_y : ""}}]]
        if {$halo_x eq "" || $halo_y eq ""} {
            miss keep-outs "no SRAM halo in the $level settings and none given"
        } else {
            puts "SRAM halo $halo_x x $halo_y um"
            if {$stage eq "global"} {
                puts "keep-outs: rows checked, cells not checked before legalization"
            }
            foreach sram $srams {
                lassign [box_of [$sram getBBox]] x0 y0 x1 y1
                set halo [list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]]
                foreach row [$block getRows] {
                    if {[overlap_area [box_of [$row getBBox]] $halo] > 0} {
                        miss keep-outs "row [$row getName] runs into the halo of [$sram getName]"
                    }
                }

                # Global placement overlaps cells freely, so its cells are
                # held to the halo only after legalization.
                if {$stage eq "global"} {
                    continue
                }
                foreach inst [$block getInsts] {
                    if {[[$inst getMaster] isBlock]} {
                        continue
                    }
                    if {[overlap_area [box_of [$inst getBBox]] $halo] > 0} {
                        miss keep-outs "[$inst getName] lies in the halo of [$sram getName]"
                    }
                }
            }
        }
    }

    # NOTCH
    # Nothing of the top may lie in the notch on any layer, supply wires included.
    if {$notch ne ""} {
        puts "notch [format_box $notch]"

        # The flow rounds the notch to its 0.864 x 2.16 um grid.
        lassign [notch_target] target_x0 target_y0 target_x1 target_y1
        lassign $notch notch_x0 notch_y0 notch_x1 notch_y1
        if {abs(($notch_x1 - $notch_x0) - ($target_x1 - $target_x0)) > 0.432 || abs($notch_y1 - $target_y1) > 1.08 \
            || abs(($notch_x0 + $notch_x1) - ($target_x0 + $target_x1)) > 0.432} {
            miss keep-outs "notch [format_box $notch] differs from one eighth of the die width by 40% of its height, [format_box [list $target_x0 $target_y0 $target_x1 $target_y1]]"
        }
        foreach inst [$block getInsts] {
            if {[overlap_area [box_of [$inst getBBox]] $notch] > 0} {
                miss keep-outs "instance [$inst getName] lies in the notch"
            }
        }
        foreach bterm [$block getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[overlap_area [box_of $box] $notch] > 0} {
                        miss keep-outs "pin [$bterm getName] lies in the notch"
                    }
                }
            }
        }
        foreach row [$block getRows] {
            if {[overlap_area [box_of [$row getBBox]] $notch] > 0} {
                miss keep-outs "row [$row getName] runs into the notch"
            }
        }
        foreach net [$block getNets] {
            foreach wire [$net getSWires] {
                foreach shape [$wire getWires] {
                    if {![$shape isVia] && [overlap_area [box_of $shape] $notch] > 0} {
                        miss keep-outs "[$net getName] has a wire on [[$shape getTechLayer] getName] in the notch"
                        break
                    }
                }
            }
        }
    }

    # PIN SIDES AND LAYERS
    # Lane l of the top sits under u_pair<l/2>, even lanes in its west half.
    set partition_boxes [dict create]
    foreach inst [$block getInsts] {
        if {[regexp {^u_pair(\d+)$} [$inst getName] -> pair]} {
            dict set partition_boxes $pair [box_of [$inst getBBox]]
        }
    }
    set bus_width [dict create]
    foreach bterm [$block getBTerms] {
        if {[regexp {^(\w+)\[(\d+)\]$} [$bterm getName] -> bus index]} {
            if {![dict exists $bus_width $bus] || [dict get $bus_width $bus] <= $index} {
                dict set bus_width $bus [expr {$index + 1}]
            }
        }
    }
    set die_centre [expr {($die_x0 + $die_x1) / 2}]
    set pin_count 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
        set boxes {}
        foreach bpin [$bterm getBPins] {
            lappend boxes {*}[$bpin getBoxes]
        }
        if {[llength $boxes] == 0} {
            if {!$supply} {
                miss pins "$name has no pin"
            }
            continue
        }
        foreach box $boxes {
            set layer [$box getTechLayer]
            set highest [expr {$supply ? $supply_top_layer : $top_layer}]
            if {[$layer getRoutingLevel] < 1 || [$layer getRoutingLevel] > [[$tech findLayer $highest] getRoutingLevel]} {
                miss layers "pin $name is on [$layer getName], outside M1 to $highest"
            }
        }
        if {$supply} {
            continue
        }
        incr pin_count

        lassign [box_of [lindex $boxes 0]] x0 y0 x1 y1
        set edge inside
        if {abs($y0 - $die_y0) < 1e-6} {
            set edge south
        } elseif {abs($y1 - $die_y1) < 1e-6} {
            set edge north
        } elseif {abs($x0 - $die_x0) < 1e-6} {
            set edge west
        } elseif {abs($x1 - $die_x1) < 1e-6} {
            set edge east
        }
        set bus $name
        set index 0
        regexp {^(\w+)\[(\d+)\]$} $name -> bus index
        set south [expr {[string match pipe_* $bus] || ($level eq "lphy_top" && $bus in {clk_rx rst_rx_n})}]
        set wanted [expr {$south ? "south" : "north"}]
        if {$edge ne $wanted} {
            miss pins "$name is on the $edge edge, expected $wanted"
            continue
        }
        if {![string match pipe_* $bus]} {
            continue
        }

        set centre [expr {($x0 + $x1) / 2}]
        if {$level eq "lane_pair"} {
            set lane [expr {$index >= [dict get $bus_width $bus] / 2}]
            if {$lane} {
                set span [list $die_centre $die_x1]
                set half "east half"
            } else {
                set span [list $die_x0 $die_centre]
                set half "west half"
            }
        } else {
            set lane [expr {$index / ([dict get $bus_width $bus] / 16)}]
            set pair [expr {$lane / 2}]
            if {![dict exists $partition_boxes $pair]} {
                miss pins "$name serves lane $lane, but there is no u_pair$pair"
                continue
            }
            lassign [dict get $partition_boxes $pair] px0 py0 px1 py1
            set middle [expr {($px0 + $px1) / 2}]
            if {$lane % 2} {
                set span [list $middle $px1]
                set half "east half of u_pair$pair"
            } else {
                set span [list $px0 $middle]
                set half "west half of u_pair$pair"
            }
        }
        lassign $span low high
        if {$x0 < $low || $x1 > $high} {
            miss pins [format "%s of lane %d lies at x %.3f, outside the %s (%.3f to %.3f)" $name $lane $centre $half $low $high]
        }
    }
    puts "pins $pin_count signal pins checked"

    # MACROS
    if {$level eq "lane_pair"} {
        set by_lane [dict create]
        foreach sram $srams {
            if {![regexp {g_lane\\?\[(\d)\\?\]} [$sram getName] -> lane]} {
                miss macros "cannot tell the lane of [$sram getName]"
                continue
            }
            dict set by_lane $lane $sram
        }
        if {[llength $srams] != 2 || [dict size $by_lane] != 2} {
            miss macros "expected one fakeregfile_64x64 in each lane, found [llength $srams]"
        } else {
            foreach {lane orient} {0 R0 1 MY} {
                set sram [dict get $by_lane $lane]
                if {[$sram getOrient] ne $orient} {
                    miss macros "[$sram getName] is [$sram getOrient], expected $orient"
                }
            }
            lassign [box_of [[dict get $by_lane 0] getBBox]] west_x0 west_y0 west_x1 west_y1
            lassign [box_of [[dict get $by_lane 1] getBBox]] east_x0 east_y0 east_x1 east_y1
            set centre_column [expr {($core_x0 + $core_x1) / 2}]
            if {abs($west_x1 - $east_x0) > 1e-6 || abs($west_y0 - $east_y0) > 1e-6} {
                miss macros [format "SRAMs are not back to back: lane 0 ends at x %.3f y %.3f, lane 1 starts at x %.3f y %.3f" \
                    $west_x1 $west_y0 $east_x0 $east_y0]
            }
            # The flow snaps the shared edge to the 0.432 um site and M5 grid.
            if {abs($west_x1 - $centre_column) > 0.432} {
                miss macros [format "SRAMs meet at x %.3f, off the centre column at %.3f" $west_x1 $centre_column]
            }
            puts [format "macros SRAMs meet at x %.3f, core centre %.3f" $west_x1 $centre_column]
        }
    } else {
        # The south strip is 6 um, rounded up to the 2.16 um grid of rows and M4 tracks.
        set south_strip 6.48
        set max_channel 12.0
        lassign $notch notch_x0 notch_y0 notch_x1 notch_y1
        for {set pair 0} {$pair < 8} {incr pair} {
            set inst [$block findInst u_pair$pair]
            if {$inst eq "NULL"} {
                miss macros "u_pair$pair is missing"
                continue
            }
            lassign [box_of [$inst getBBox]] x0 y0 x1 y1
            if {[$inst getOrient] ne "R0"} {
                miss macros "u_pair$pair is [$inst getOrient], expected R0"
            }
            if {$pair < 4 && $x1 > $notch_x0} {
                miss macros [format "u_pair%d ends at x %.3f, east of the notch edge %.3f" $pair $x1 $notch_x0]
            }
            if {$pair >= 4 && $x0 < $notch_x1} {
                miss macros [format "u_pair%d starts at x %.3f, west of the notch edge %.3f" $pair $x0 $notch_x1]
            }
            if {$y0 - $die_y0 > $south_strip} {
                miss macros [format "u_pair%d stands %.3f um above the south edge, over %.2f" $pair [expr {$y0 - $die_y0}] $south_strip]
            }
            if {$pair > 0 && [dict exists $partition_boxes [expr {$pair - 1}]]} {
                set previous_x1 [lindex [dict get $partition_boxes [expr {$pair - 1}]] 2]
                set channel [expr {$x0 - $previous_x1}]
                if {$channel < 0} {
                    miss macros [format "u_pair%d starts west of the east edge of u_pair%d" $pair [expr {$pair - 1}]]
                } elseif {$pair != 4 && $channel > $max_channel} {
                    miss macros [format "channel between u_pair%d and u_pair%d is %.3f um, over %.0f" [expr {$pair - 1}] $pair $channel $max_channel]
                }
            }
        }
    }

    # ROUTING LAYERS
    set files [glob -nocomplain [file join [setting CHECK_FLOW_DIR flow] $level *.tcl]]
    set found 0
    foreach file [lsort $files] {
        set handle [open $file]
        set lines [split [read $handle] "\n"]
        close $handle
        foreach line $lines {
            if {![regexp {^\s*set_routing_layers\s+(.*)$} $line -> arguments]} {
                continue
            }
            incr found
            if {[catch {$settings eval [list subst $arguments]} arguments]} {
                miss layers "[file tail $file]: $arguments"
                continue
            }
            foreach {option range} $arguments {
                if {![regexp {^(M\d+)(?:-(M\d+))?$} $range -> bottom top]} {
                    miss layers "[file tail $file]: cannot read $option $range"
                    continue
                }
                if {$top eq ""} {
                    set top $bottom
                }
                set bottom_level [[$tech findLayer $bottom] getRoutingLevel]
                set high_level [[$tech findLayer $top] getRoutingLevel]
                if {$bottom_level < 1 || $high_level > $top_level} {
                    miss layers "[file tail $file]: $option $range reaches outside M1 to $top_layer"
                } elseif {$option eq "-signal" && $high_level != $top_level} {
                    miss layers "[file tail $file]: $option $range stops below $top_layer"
                }
                puts "layers [file tail $file] $option $range"
            }
        }
    }
    if {$found == 0} {
        miss layers "no set_routing_layers in [file join [setting CHECK_FLOW_DIR flow] $level]"
    }
    set supply_level [[$tech findLayer $supply_top_layer] getRoutingLevel]
    foreach net [$block getNets] {
        set high {}
        foreach wire [$net getSWires] {
            foreach shape [$wire getWires] {
                if {[$shape isVia]} {
                    continue
                }
                set layer [$shape getTechLayer]
                if {[$layer getRoutingLevel] > $supply_level} {
                    dict set high [$layer getName] 1
                }
            }
        }
        if {[dict size $high] > 0} {
            miss layers "[$net getName] has wires on [join [dict keys $high] {, }], above $supply_top_layer"
        }
    }

    # SCAN CHAINS
    # ASAP7's scan flop has only QN, so every flop inverts the chain.
    set synchronizers {}
    foreach file [glob -nocomplain [file join [setting CHECK_RTL_DIR rtl] *.sv]] {
        set handle [open $file]
        set text [read $handle]
        close $handle
        foreach {match module instance} [regexp -all -inline {\m(sync_bit|reset_sync)\s*(?:#\s*\([^;]*?\)\s*)?(\w+)\s*\(} $text] {
            lappend synchronizers $instance $module
        }
    }
    if {[llength $synchronizers] == 0} {
        error "no synchronizer instances found in [setting CHECK_RTL_DIR rtl]"
    }

    set flops {}
    set connected 0
    foreach inst [$block getInsts] {
        if {![is_flop $inst]} {
            continue
        }
        lappend flops $inst
        set scan_input [$inst findITerm SI]
        if {$scan_input ne "NULL" && [$scan_input getNet] ne "NULL"} {
            incr connected
        }
    }
    set root_of [dict create]
    foreach inst $flops {
        dict set root_of $inst [clock_root [[$inst findITerm CLK] getNet]]
    }

    # A flop inside a synchronizer instance is exempt from the chains. Its
    # first stage is also found from its data, taken through buffers from
    # a flop of the other clock.
    set synchronizer_of [dict create]
    set first_stage [dict create]
    foreach inst $flops {
        set parts [split [string map {\\ {}} [$inst getName]] .]
        foreach part [lrange $parts 0 end-1] {
            if {[dict exists $synchronizers $part]} {
                dict set synchronizer_of $inst $part
                set register [lindex $parts end]
                set module [dict get $synchronizers $part]
                if {($module eq "sync_bit" && [string match stage1* $register]) || ($module eq "reset_sync" && [string match {stage\[0\]*} $register])} {
                    dict set first_stage $inst 1
                }
            }
        }
        set net [[$inst findITerm D] getNet]
        for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
            set source ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set source [$iterm getInst]
                }
            }
            if {$source eq ""} {
                break
            }
            if {[dict exists $root_of $source]} {
                if {[dict get $root_of $source] ne [dict get $root_of $inst]} {
                    dict set first_stage $inst 1
                }
                break
            }
            if {[buffer_polarity $source] eq ""} {
                break
            }
            set net [[pin_of $source in] getNet]
        }
    }

    set max_flops 1000
    if {[setting CHECK_BEFORE_STITCH 0]} {
        puts "chains: not checked, design not stitched"
        if {$connected > 0} {
            miss chains "CHECK_BEFORE_STITCH is set, but $connected scan inputs are connected"
        }
    } elseif {$connected == 0} {
        miss chains "design not stitched, no scan input of the [llength $flops] flops is connected"
    } else {
        set chained [dict create]
        set chain_count 0
        foreach bterm [$block getBTerms] {
            if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
                set chain_count [expr {max($chain_count, $chain + 1)}]
            }
        }
        for {set chain 0} {$chain < $chain_count} {incr chain} {
            set expected_clock [expr {($chain < 24 && $chain % 3 == 2) || $chain >= 32 ? "clk_rx" : "clk_core"}]
            set bterm [$block findBTerm "scan_in\[$chain\]"]
            set net [$bterm getNet]
            set where "scan_in\[$chain\]"
            set members {}
            set partitions {}
            set inversions 0
            set complete 0
            while {$net ne "NULL"} {
                set next {}
                set ends {}
                foreach sink [scan_sinks $net] {
                    lassign $sink kind object count
                    if {$kind eq "port"} {
                        lappend ends $object $count
                    } else {
                        lappend next $kind $object $count
                    }
                }
                if {[llength $next] > 3 || ([llength $next] > 0 && [llength $ends] > 0)} {
                    miss chains "chain $chain branches after $where"
                    break
                }
                if {[llength $ends] > 0} {
                    lassign $ends port count
                    if {[$port getName] ne "scan_out\[$chain\]"} {
                        miss chains "chain $chain ends on [$port getName]"
                        break
                    }
                    incr inversions $count
                    set complete 1
                    break
                }
                if {[llength $next] == 0} {
                    miss chains "chain $chain breaks after $where"
                    break
                }
                lassign $next kind object count
                incr inversions $count
                if {$kind eq "block"} {
                    set inst [$object getInst]
                    regexp {\[(\d+)\]} [[$object getMTerm] getName] -> local
                    lappend partitions [$inst getName]
                    if {$chain < 24 && ([$inst getName] ne "u_pair[expr {$chain / 3}]" || $local != $chain % 3)} {
                        miss chains "chain $chain runs through [$inst getName]/scan_in\[$local\], expected u_pair[expr {$chain / 3}]/scan_in\[[expr {$chain % 3}]\]"
                    }
                    set where "[$inst getName]/scan_out\[$local\]"
                    set net [[$inst findITerm "scan_out\[$local\]"] getNet]
                    continue
                }
                if {[dict exists $chained $object]} {
                    miss chains "chain $chain runs into [$object getName] a second time"
                    break
                }
                dict set chained $object $chain
                lappend members $object
                set output [pin_of $object out]
                if {[[$output getMTerm] getName] eq "QN"} {
                    incr inversions
                }
                set where [$object getName]
                set net [$output getNet]
            }
            if {$net eq "NULL" && !$complete} {
                miss chains "chain $chain stops at an open output after $where"
            }
            if {!$complete} {
                continue
            }

            set clocks [dict create]
            foreach inst $members {
                dict incr clocks [dict get $root_of $inst]
            }
            set polarity [expr {$inversions % 2 ? "inverted" : "true"}]
            if {[llength $partitions] > 0} {
                puts "chain $chain: through [join $partitions {, }] with [llength $members] flops of its own, polarity inside the partition not counted"
            } else {
                puts "chain $chain: [llength $members] flops on [join [dict keys $clocks] {, }], $inversions inversions, scan_out\[$chain\] is scan_in\[$chain\] $polarity"
            }
            if {[dict size $clocks] > 1} {
                miss chains "chain $chain mixes clocks: [join [dict keys $clocks] {, }]"
            } elseif {[dict size $clocks] == 1 && [lindex [dict keys $clocks] 0] ne $expected_clock} {
                miss chains "chain $chain is on [lindex [dict keys $clocks] 0], expected $expected_clock"
            }
            if {[llength $members] > $max_flops} {
                miss chains "chain $chain holds [llength $members] flops, over $max_flops"
            }
            if {[llength $members] > 0 && [dict exists $first_stage [lindex $members end]]} {
                miss chains "chain $chain ends on the synchronizer first stage [[lindex $members end] getName]"
            }
        }
        foreach inst $flops {
            if {![dict exists $chained $inst] && ![dict exists $synchronizer_of $inst]} {
                miss chains "[$inst getName] is on no chain"
            }
        }
    }
}
