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
# The patch connects to the planner nets that the RTL keeps by name and to
# register outputs. Each step checks what it finds, so a database with other
# logic stops the script here.
proc plain_name {object} {
    return [string map {\\ {}} [$object getName]]
}

proc register {name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string first "$name\$" [plain_name $inst]] == 0 && [[$inst getMaster] isSequential]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one register $name, found [llength $found]"
    }
    return [lindex $found 0]
}

proc kept_net {name} {
    foreach net [$::block getNets] {
        if {[plain_name $net] eq $name} {
            return $net
        }
    }
    error "no net $name: synthesis did not keep it"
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

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst] [[$iterm getMTerm] getName]
        }
    }
    if {[llength $loads] == 0} {
        error "net [$net getName] has no load"
    }
    return $loads
}

# Back from a register input through the buffers and hold cells that repair
# added.
proc logic_source {net} {
    while {[regexp {^(BUF|HB)} [[[driver_of $net] getMaster] getName]]} {
        set net [pin_net [driver_of $net] A]
    }
    return $net
}

# The register's true value: an inverter on its QN where synthesis placed
# one, else a spare inverter.
proc true_net {inst} {
    set inverted [pin_net $inst QN]
    foreach iterm [$inverted getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [string match INV* [[$load getMaster] getName]]
                && ![string match spare_* [$load getName]]} {
            return [pin_net $load Y]
        }
    }
    return ""
}

set ready_reg [register u_tx_gearbox.ready_q]
set kind0_reg [register {u_tx_gearbox.os_kind_q[0]}]
set kind1_reg [register {u_tx_gearbox.os_kind_q[1]}]
set skid_kind_reg [register {u_tx_gearbox.os_kind_1_q[0]}]
set slot_start_reg [register u_tx_gearbox.slot_start_q]
set marker_reg [register u_l0p_ctrl.marker]
set timer_top_reg [register {u_tx_gearbox.skp_timer[9]}]
set width_regs [lmap bit {0 1 2} {register "u_tx_gearbox.width_q\[$bit\]"}]

# Kept planner nets
set os_last [kept_net u_tx_gearbox.os_last]
set skp_end [kept_net u_tx_gearbox.skp_end]
set eieos_due [kept_net u_tx_gearbox.eieos_due]
set ready_next [kept_net u_tx_gearbox.ready_next]
set os_next [kept_net u_tx_gearbox.os_next]
set kind0_next [kept_net {u_tx_gearbox.os_kind_next[0]}]
set kind1_next [kept_net {u_tx_gearbox.os_kind_next[1]}]
set scheduled_next [kept_net u_tx_gearbox.scheduled_next]
set config_slot [kept_net u_tx_gearbox.config_slot]

# Inverted register outputs
foreach bit {2 3 4 5 6 7 8} {
    set not_timer($bit) [pin_net [register u_tx_gearbox.skp_timer\[$bit\]] QN]
}
set not_ready [pin_net $ready_reg QN]
set not_width1 [pin_net [lindex $width_regs 1] QN]
set not_width2 [pin_net [lindex $width_regs 2] QN]

# The source of the skid register's kind bit, ahead of its hold cells. It
# must feed that register alone, because all its loads move.
set skid_kind [logic_source [pin_net $skid_kind_reg D]]
if {[llength [loads_of $skid_kind]] != 2} {
    error "net [$skid_kind getName] feeds more than the skid kind register"
}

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
# Register outputs that the patch needs in true form. Where synthesis left
# no inverter on a QN, a spare inverter makes one.
set true_sources [list kind0 $kind0_reg kind1 $kind1_reg marker $marker_reg timer_top $timer_top_reg \
    width0 [lindex $width_regs 0] width1 [lindex $width_regs 1] slot_start $slot_start_reg]
set plan {}
foreach {name reg} $true_sources {
    set true($name) [true_net $reg]
    if {$true($name) eq ""} {
        lappend plan true_$name INVx1 $reg
    }
}

# Spares are given out in order of criticality before any gate is wired, so
# the beat-accept terms get the nearest ones. Each entry names the gate, its
# spare type and the cell it should sit beside.
lappend plan \
    not_kind_3 NAND2x1 $kind0_reg  not_marker_last NAND2x1 $kind0_reg  defer_end NOR2x1 $kind0_reg \
    not_defer_idle NAND2x1 $kind0_reg  defer_idle INVx1 $kind0_reg \
    ready_next OA21x2 $kind0_reg  kind0_next AO21x1 $kind0_reg \
    kind1_next AO21x1 $kind1_reg  os_next AO21x1 $kind1_reg  not_defer_slot NAND2x1 $kind0_reg \
    defer_slot NOR2x1 $kind0_reg  kind_3 NOR2x1 $kind1_reg  skp_end AO21x1 $kind1_reg \
    scheduled_next AO21x1 $kind1_reg  skid_kind AO21x1 $skid_kind_reg \
    skp_soon OA21x2 $kind0_reg  lead_met NOR2x1 $kind0_reg  not_lead OA21x2 $kind0_reg \
    timer_8_5 NAND2x1 $kind0_reg  timer_8_7 NOR2x1 $kind0_reg  timer_6_5 NOR2x1 $kind0_reg \
    timer_3_2 NAND2x1 $kind0_reg  timer_3 NAND2x1 $kind0_reg  timer_2 NAND2x1 $kind0_reg \
    width_11 NAND2x1 $kind0_reg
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

foreach {name reg} $true_sources {
    if {$true($name) eq ""} {
        set true($name) [place_gate true_$name [list A [pin_net $reg QN]]]
    }
}

# The end of an OS_DEFER set (kind 3) with a marker accepted: the marker set
# follows at once, and the SKP just sent counts as scheduled. Like the RTL,
# the planner terms take it only in a slot without a beat start (ready low),
# so that the patched next state equals the patched RTL's in every state.
set not_kind_3 [place_gate not_kind_3 [list A $true(kind0) B $true(kind1)]]
set not_marker_last [place_gate not_marker_last [list A $os_last B $true(marker)]]
set defer_end [place_gate defer_end [list A $not_kind_3 B $not_marker_last]]
set not_defer_idle [place_gate not_defer_idle [list A $not_ready B $defer_end]]
set defer_idle [place_gate defer_idle [list A $not_defer_idle]]

# A configuration slot becomes OS_DEFER when the scheduled SKP is at most the
# longer of a flit and 4 words away, and no EIEOS is due. With T the timer
# and w the width code, soon is T9 | T8..T5 & (w2 | T4 & (T3 | w1 & w0) & (T2 | w1)).
set timer_8_7 [place_gate timer_8_7 [list A $not_timer(8) B $not_timer(7)]]
set timer_6_5 [place_gate timer_6_5 [list A $not_timer(6) B $not_timer(5)]]
set width_11 [place_gate width_11 [list A $true(width1) B $true(width0)]]
set timer_3 [place_gate timer_3 [list A $not_timer(3) B $width_11]]
set timer_2 [place_gate timer_2 [list A $not_timer(2) B $not_width1]]
set timer_3_2 [place_gate timer_3_2 [list A $timer_3 B $timer_2]]
set not_lead [place_gate not_lead [list A1 $not_timer(4) A2 $timer_3_2 B $not_width2]]
set timer_8_5 [place_gate timer_8_5 [list A $timer_8_7 B $timer_6_5]]
set lead_met [place_gate lead_met [list A $not_lead B $timer_8_5]]
set soon [place_gate skp_soon [list A1 $true(timer_top) A2 $lead_met B HIGH]]
set not_defer_slot [place_gate not_defer_slot [list A $config_slot B $soon]]
set defer_slot [place_gate defer_slot [list A $eieos_due B $not_defer_slot]]

# Planner next state. At the end of a deferred set ready stays low, an
# ordered set follows, its kind is OS_CONFIG (2) and the set counts as
# scheduled. A deferred configuration slot takes kind 3.
set ready_new [place_gate ready_next [list A1 $not_defer_idle A2 $not_defer_idle B $ready_next]]
set os_new [place_gate os_next [list A1 $defer_idle A2 $defer_idle B $os_next]]
set kind1_new [place_gate kind1_next [list A1 $defer_idle A2 $defer_idle B $kind1_next]]
set kind0_new [place_gate kind0_next [list A1 $kind0_next A2 $not_defer_idle B $defer_slot]]
set scheduled_new [place_gate scheduled_next [list A1 $defer_idle A2 $defer_idle B $scheduled_next]]

# A deferred set ends in a SKP_END like a plain one.
set kind_3 [place_gate kind_3 [list A $not_kind_3 B $not_kind_3]]
set skp_end_new [place_gate skp_end [list A1 $os_last A2 $kind_3 B $skp_end]]

# The skid register keeps kind 3 for a deferred configuration slot.
set skid_kind_new [place_gate skid_kind [list A1 $true(slot_start) A2 $true(kind0) B $skid_kind]]

# REWIRING
# Every load of a changed net moves to its patched copy, except the patch's
# own gates, which read the old value.
proc move_all_loads {old new} {
    set moved 0
    foreach {inst pin} [loads_of $old] {
        if {[string match spare_* [$inst getName]]} {
            continue
        }
        set iterm [$inst findITerm $pin]
        $iterm disconnect
        $iterm connect $new
        report [format "MOVE %s/%s from %s to %s" [$inst getName] $pin [$old getName] [$new getName]]
        incr moved
    }
    if {$moved == 0} {
        error "net [$old getName] had no load to move"
    }
}

foreach {old new} [list $ready_next $ready_new $os_next $os_new $kind1_next $kind1_new $kind0_next $kind0_new \
        $scheduled_next $scheduled_new $skp_end $skp_end_new $skid_kind $skid_kind_new] {
    move_all_loads $old $new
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
