source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/stage.tcl
set clock_tree_built 1
read_libraries
read_db $::env(ECO_BASE)
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
    source $::env(PNR_HOOKS)
}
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

# NETLIST ANCHORS
# Every net of the patch is found from a named register, and each step checks
# the cell it passes, so a database with other logic stops the script here.
proc register {name} {
    set found {}
    foreach inst [$::block getInsts] {
        set plain [string map {\\ {}} [$inst getName]]
        if {[string first "$name\$" $plain] == 0 && [[$inst getMaster] isSequential]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one register $name, found [llength $found]"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "[$inst getName]/$pin has no net"
    }
    return [$iterm getNet]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "net [$net getName] has no driving cell"
}

proc expect {net pattern} {
    set master [[driver_of $net] getMaster]
    if {![string match $pattern [$master getName]]} {
        error "net [$net getName] is driven by [$master getName], not $pattern"
    }
    return [driver_of $net]
}

# Back from a register input through the buffers, hold cells and inverter
# pairs that repair added.
proc logic_source {net} {
    while 1 {
        set cell [[[driver_of $net] getMaster] getName]
        if {[regexp {^(BUF|HB)} $cell]} {
            set net [pin_net [driver_of $net] A]
        } elseif {[regexp {^INV} $cell] && [regexp {^INV} [[[driver_of [pin_net [driver_of $net] A]] getMaster] getName]]} {
            set net [pin_net [driver_of [pin_net [driver_of $net] A]] A]
        } else {
            return $net
        }
    }
}

# The register's value: its QN through an inverter that synthesis placed.
proc true_net {inst} {
    set inverted [pin_net $inst QN]
    foreach iterm [$inverted getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [string match INV* [[$load getMaster] getName]]} {
            return [pin_net $load Y]
        }
    }
    error "no inverter on the QN of [$inst getName]"
}

set ready_reg [register u_tx_gearbox.ready_q]
set kind0_reg [register {u_tx_gearbox.os_kind_q[0]}]
set kind1_reg [register {u_tx_gearbox.os_kind_q[1]}]
set os_reg [register u_tx_gearbox.os_q]
set skid_kind_reg [register {u_tx_gearbox.os_kind_1_q[0]}]
set slot_start_reg [register u_tx_gearbox.slot_start_q]
set slot_config_reg [register u_tx_gearbox.slot_config_q]
set eieos_sent_reg [register u_tx_gearbox.eieos_sent]
set timer_top_reg [register {u_tx_gearbox.skp_timer[9]}]
set marker_reg [register u_l0p_ctrl.marker]

# Register outputs
set kind0 [true_net $kind0_reg]
set kind1 [true_net $kind1_reg]
set not_kind0 [pin_net $kind0_reg QN]
set not_slot_start [pin_net $slot_start_reg QN]
set marker [true_net $marker_reg]
foreach bit {2 3 4 5 6 7 8 9} {
    set not_timer($bit) [pin_net [register u_tx_gearbox.skp_timer\[$bit\]] QN]
}
set timer_top [true_net $timer_top_reg]
set width0 [true_net [register u_tx_gearbox.width_q\[0\]]]
set width1 [true_net [register u_tx_gearbox.width_q\[1\]]]
set not_width1 [pin_net [register u_tx_gearbox.width_q\[1\]] QN]
set not_width2 [pin_net [register u_tx_gearbox.width_q\[2\]] QN]

# Planner terms
set ready_next [logic_source [pin_net $ready_reg D]]
set ready_gate [expect $ready_next AO32*]
set ready_hold [pin_net $ready_gate B1]
set ready_hold_gate [expect $ready_hold AND2*]
if {[[$ready_hold_gate findITerm A] getNet] ne [pin_net $ready_reg QN]} {
    error "the idle term of ready_next does not take ready_q"
}
set ready_idle [pin_net $ready_gate B2]
expect $ready_idle AO32*

set timer_gate [expect [pin_net $timer_top_reg D] OA211*]
set due [pin_net $timer_gate B]
set not_due [pin_net [expect $due INV*] A]
set skp_end [pin_net [expect $not_due AO21*] B]
set skp_end_gate [expect $skp_end AND2*]
set os_last [pin_net $skp_end_gate A]
expect $os_last INV*
set skp_kind [pin_net $skp_end_gate B]
expect $skp_kind AO32*

set os_gate [expect [pin_net $os_reg D] AO32*]
set os_terms_gate [expect [pin_net $os_gate A1] OR5*]

set sent_gate [expect [pin_net $eieos_sent_reg D] AND3*]
set eieos_due [pin_net $sent_gate B]
expect $eieos_due NAND2*
set scheduled_inverter [expect [pin_net [expect [pin_net $sent_gate C] INV*] A] INV*]
set scheduled_gate [expect [pin_net $scheduled_inverter A] AO32*]

# The boundary with a SKP due (idle_boundary && due) is one net that feeds
# both os_next and scheduled_next, and the end of a deferred set joins it.
set boundary_due [pin_net $scheduled_gate B2]
set boundary_gate [expect $boundary_due AND2*]
if {[pin_net $scheduled_gate B1] ne [pin_net $ready_reg QN]} {
    error "the idle term of scheduled_next does not take ready_q"
}
set boundary_loads {}
foreach iterm [$boundary_due getITerms] {
    if {[$iterm isInputSignal]} {
        lappend boundary_loads [$iterm getInst] [[$iterm getMTerm] getName]
    }
}
if {[lsort [lmap {inst pin} $boundary_loads {$inst getName}]] ne [lsort [list [$scheduled_gate getName] [$os_terms_gate getName]]]} {
    error "net [$boundary_due getName] feeds more than os_next and scheduled_next"
}

# The buffered copy of the idle term, which carries the core reset.
set ready_hold_copy ""
foreach iterm [$ready_hold getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set ready_hold_copy [pin_net [$iterm getInst] Y]
    }
}
if {$ready_hold_copy eq ""} {
    error "no buffer on [$ready_hold getName]"
}
set not_ready [pin_net $ready_reg QN]

set kind0_next [pin_net $kind0_reg D]
expect $kind0_next AO21*
set kind1_next [pin_net $kind1_reg D]
expect $kind1_next AO21*
set config_slot [logic_source [pin_net $slot_config_reg D]]
expect $config_slot AND4*
set skid_inverter [expect [pin_net $skid_kind_reg D] INV*]
set skid_kind [pin_net $skid_inverter A]
expect $skid_kind AO32*

# SPARES
# Free spares are those whose output is open and whose inputs all sit on
# their group's tie-low net. Each gate takes the one nearest to its target.
set change_limit 30
set used {}

proc location {inst} {
    set box [$inst getBBox]
    return [list [$box xMin] [$box yMin]]
}

proc free_spare {type target} {
    set master ${type}_ASAP7_75t_$::spare_vt
    set best ""
    set best_distance 0
    foreach inst [$::block getInsts] {
        if {![string match spare_*_gate_* [$inst getName]] || [[$inst getMaster] getName] ne $master
                || [lsearch -exact $::used [$inst getName]] >= 0} {
            continue
        }
        set free 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL"} {
                set free 0
            }
            if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_low [$net getName]])} {
                set free 0
            }
        }
        if {!$free} {
            continue
        }
        set box [$inst getBBox]
        set distance [expr {abs([$box xMin] - [lindex $target 0]) + abs([$box yMin] - [lindex $target 1])}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no free $master spare left"
    }
    lappend ::used [$best getName]
    return $best
}

# The group's tie-high cell gives the constant 1 of an OR made from OA21.
proc group_high {spare} {
    regexp {^(spare_\d+)_} [$spare getName] -> prefix
    set tie [$::block findInst ${prefix}_tie_high]
    if {$tie eq "NULL"} {
        error "no ${prefix}_tie_high"
    }
    set net [[$tie findITerm H] getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block eco_revb_${prefix}_high]
        $tie setDoNotTouch 0
        [$tie findITerm H] connect $net
        $tie setDoNotTouch 1
    }
    lappend ::used [$tie getName]
    return $net
}

# LOOP TIMING
# Setup at the slow corner on the paths that the patch changes, first with
# revision A's own extraction.
set loop_groups {
    beat_accept {-from {tx_beat_valid tx_beat_cfg} -to {u_tx_gearbox.ready_q* u_tx_gearbox.ready_copy_q* u_tx_gearbox.os_kind_q*}}
    ready       {-to {u_tx_gearbox.ready_q* u_tx_gearbox.ready_copy_q*}}
    os_kind     {-to {u_tx_gearbox.os_kind_q*}}
    os          {-to {u_tx_gearbox.os_q*}}
    skid_kind   {-to {u_tx_gearbox.os_kind_1_q*}}
    skp_timer   {-to {u_tx_gearbox.skp_timer*}}
    schedule    {-to {u_tx_gearbox.eieos_sent* u_tx_gearbox.scheduled_count_q* u_tx_gearbox.eieos_phase_q*}}
}

proc report_loop {label} {
    set file $::report_dir/eco_revb.loop_$label.rpt
    close [open $file w]
    foreach {group selection} $::loop_groups {
        set args {}
        foreach {option patterns} $selection {
            set objects {}
            foreach pattern $patterns {
                set ports [get_ports -quiet $pattern]
                if {[llength $ports] > 0} {
                    lappend objects {*}$ports
                } else {
                    lappend objects {*}[get_cells $pattern]
                }
            }
            lappend args $option $objects
        }
        set path [lindex [find_timing_paths {*}$args -path_delay max -corner SS -group_path_count 1] 0]
        if {$path eq ""} {
            error "no timed path for the group $group"
        }
        set ::loop_slack($label,$group) [get_property $path slack]
        report_checks {*}$args -path_delay max -corner SS -format full_clock_expanded -fields {slew cap fanout} \
            -digits 1 >> $file
    }
}

foreach corner {SS FF} {
    read_spef -corner $corner $::env(ECO_BASE_DIR)/final_$corner.spef
}
report_loop before

# INCREMENTAL GLOBAL ROUTE
# Started ahead of the edits, so that the router sees every changed net.
set_thread_count $::env(ROUTE_THREADS)
set_routing_layers -signal $route_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# NEW LOGIC
# Spares are given out in order of criticality before any gate is wired, so
# the beat-accept terms get the nearest ones. Each entry names the gate, its
# spare type and the cell it should sit beside.
set plan [list \
    kind0_next AO21x1 $kind0_reg  defer_slot NOR2x1 $kind0_reg  not_defer_slot NAND2x1 $kind0_reg \
    skid_kind OA21x2 $skid_inverter  kind1_next INVx1 $kind1_reg  kind1_hold NOR2x1 $kind1_reg \
    skp_kind NAND2x1 $skp_end_gate  not_skp_kind INVx1 $skp_end_gate \
    ready_idle OA21x2 $ready_gate  boundary AO21x1 $boundary_gate \
    not_kind_3 NAND2x1 $boundary_gate  not_marker_last NAND2x1 $boundary_gate  defer_end NOR2x1 $boundary_gate \
    not_defer_idle NAND2x1 $kind0_reg  not_defer_hold NAND2x1 $kind1_reg  defer_hold INVx1 $kind1_reg \
    skp_soon OA21x2 $kind0_reg  lead_met NOR2x1 $kind0_reg  not_lead OA21x2 $kind0_reg  timer_8_5 NAND2x1 $kind0_reg \
    timer_8_7 NOR2x1 $kind0_reg  timer_6_5 NOR2x1 $kind0_reg  timer_3_2 NAND2x1 $kind0_reg \
    timer_3 NAND2x1 $kind0_reg  timer_2 NAND2x1 $kind0_reg  width_11 NAND2x1 $kind0_reg]
foreach {name type target} $plan {
    set spare($name) [free_spare $type [location $target]]
    set target_of($name) $target
}

set touched [dict create]
set gates 0

proc place_gate {name connections} {
    set spare $::spare($name)
    $spare setDoNotTouch 0
    set output [odb::dbNet_create $::block eco_revb_$name]
    foreach {pin net} $connections {
        if {$net eq "HIGH"} {
            set net [group_high $spare]
        }
        set iterm [$spare findITerm $pin]
        set low [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
        dict set ::touched [$net getName] $net
        dict set ::touched [$low getName] $low
    }
    [$spare findITerm Y] connect $output
    $spare setDoNotTouch 1
    dict set ::touched [$output getName] $output
    incr ::gates
    lassign [location $spare] x y
    lassign [location $::target_of($name)] target_x target_y
    set distance [expr {(abs($x - $target_x) + abs($y - $target_y)) / double($::dbu)}]
    set inputs [lmap {pin net} $connections {expr {$net eq "HIGH" ? "$pin=1" : "$pin=[$net getName]"}}]
    report [format "GATE %-16s %-16s %-14s %5.1f um from %-30s %s" $name [$spare getName] \
        [[$spare getMaster] getName] $distance [$::target_of($name) getName] [join $inputs " "]]
    return $output
}

# A configuration slot becomes OS_DEFER when the scheduled SKP is at most the
# longer of a flit and 4 words away, and no EIEOS is due. The timer compare
# is T9 | T8..T5 & !(w2 | T4 & (T3 | w1 & w0) & (T2 | w1)) inverted.
set timer_8_7 [place_gate timer_8_7 [list A $not_timer(8) B $not_timer(7)]]
set timer_6_5 [place_gate timer_6_5 [list A $not_timer(6) B $not_timer(5)]]
set width_11 [place_gate width_11 [list A $width1 B $width0]]
set timer_3 [place_gate timer_3 [list A $not_timer(3) B $width_11]]
set timer_2 [place_gate timer_2 [list A $not_timer(2) B $not_width1]]
set timer_3_2 [place_gate timer_3_2 [list A $timer_3 B $timer_2]]
set not_lead [place_gate not_lead [list A1 $not_timer(4) A2 $timer_3_2 B $not_width2]]
set timer_8_5 [place_gate timer_8_5 [list A $timer_8_7 B $timer_6_5]]
set lead_met [place_gate lead_met [list A $not_lead B $timer_8_5]]
set soon [place_gate skp_soon [list A1 $timer_top A2 $lead_met B HIGH]]
set not_defer_slot [place_gate not_defer_slot [list A $config_slot B $soon]]
set defer_slot [place_gate defer_slot [list A $eieos_due B $not_defer_slot]]

# The end of an OS_DEFER set with a marker: the marker set follows at once,
# and the SKP just sent counts as scheduled and restarts the timer.
set not_kind_3 [place_gate not_kind_3 [list A $kind0 B $kind1]]
set not_marker_last [place_gate not_marker_last [list A $os_last B $marker]]
set defer_end [place_gate defer_end [list A $not_kind_3 B $not_marker_last]]

# os_kind_q[0] falls to OS_CONFIG there and rises for a deferred slot. Reset
# needs no term, because the slot term already carries it.
set not_defer_idle [place_gate not_defer_idle [list A $not_ready B $defer_end]]
set kind0_new [place_gate kind0_next [list A1 $kind0_next A2 $not_defer_idle B $defer_slot]]

# os_kind_q[1] rises there, so its term must carry the reset.
set not_defer_hold [place_gate not_defer_hold [list A $ready_hold_copy B $defer_end]]
set defer_hold [place_gate defer_hold [list A $not_defer_hold]]
set kind1_hold [place_gate kind1_hold [list A $kind1_next B $defer_hold]]
set kind1_new [place_gate kind1_next [list A $kind1_hold]]

set ready_idle_new [place_gate ready_idle [list A1 $not_kind_3 A2 $not_marker_last B $ready_idle]]
set boundary_new [place_gate boundary [list A1 $defer_end A2 $defer_end B $boundary_due]]
set not_skp_kind [place_gate not_skp_kind [list A $skp_kind]]
set skp_kind_new [place_gate skp_kind [list A $not_skp_kind B $not_kind_3]]
set skid_kind_new [place_gate skid_kind [list A1 $not_slot_start A2 $not_kind0 B $skid_kind]]

# REWIRING
proc move_loads {old new loads} {
    foreach {inst pin} $loads {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne $old} {
            error "[$inst getName]/$pin is not on [$old getName]"
        }
        $iterm disconnect
        $iterm connect $new
        report [format "MOVE %s/%s from %s to %s" [$inst getName] $pin [$old getName] [$new getName]]
    }
}

move_loads $kind0_next $kind0_new [list $kind0_reg D]
move_loads $kind1_next $kind1_new [list $kind1_reg D]
move_loads $ready_idle $ready_idle_new [list $ready_gate B2]
move_loads $boundary_due $boundary_new $boundary_loads
move_loads $skp_kind $skp_kind_new [list $skp_end_gate B]
move_loads $skid_kind $skid_kind_new [list $skid_inverter A]

foreach net [list $kind0_next $kind1_next $ready_idle $boundary_due $skp_kind $skid_kind] {
    if {[llength [$net getITerms]] < 2} {
        error "net [$net getName] was left without a load"
    }
}

report "GATES $gates of at most $change_limit"
if {$gates > $change_limit} {
    error "the patch takes $gates gates, over the limit of $change_limit"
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
if {$markers > 0} {
    close $eco_report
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
file copy -force $run_dir/final_SS.spef $run_dir/final_TT.spef

# SIGN-OFF TIMING
report_loop after
report [format "%-12s %10s %10s %10s" group before_ps after_ps change_ps]
foreach {group selection} $loop_groups {
    set before $loop_slack(before,$group)
    set after $loop_slack(after,$group)
    report [format "SLACK %-12s %10.1f %10.1f %+10.1f" $group $before $after [expr {$after - $before}]]
}
report_stage eco_revb
report_hard_paths eco_revb
file delete $report_dir/eco_revb.skew.rpt
foreach corner {SS FF} {
    report_clock_skew -corner $corner -digits 1 >> $report_dir/eco_revb.skew.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $report_dir/eco_revb.electrical.rpt
close $eco_report
