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
set eco_report [open $report_dir/eco_revc.rpt w]

proc report {line} {
    puts $line
    puts $::eco_report $line
}

# NETLIST ANCHORS
# Revision B's netlist keeps no net of the deskew control by name, so the
# anchors are registers and the gates next to them. Each step checks the
# structure it expects, so a database with other logic stops the script.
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

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst] [[$iterm getMTerm] getName]
        }
    }
    return $loads
}

# Back from a register input through the buffers and hold cells that repair
# added.
proc logic_source {net} {
    while {[regexp {^(BUF|HB)} [master_of [driver_of $net]]]} {
        set net [pin_net [driver_of $net] A]
    }
    return $net
}

# The inverter that an inverter pair starts from, where one drives the net.
proc inverted_source {net} {
    set driver [driver_of $net]
    if {![string match INV* [master_of $driver]]} {
        return ""
    }
    set inner [pin_net $driver A]
    set first [driver_of $inner]
    if {![string match INV* [master_of $first]]} {
        return ""
    }
    return $first
}

# The link register takes rst_n AND link_next. link_next reaches the AND
# through an inverter pair, and the first inverter's output (not link_next)
# also feeds the re-centring term of skp_adjust.
set link_reg [register u_deskew_ctrl.link_up]
set mode_reg [register u_deskew_ctrl.mode_q]
set link_and [driver_of [logic_source [pin_net $link_reg D]]]
if {![string match AND2* [master_of $link_and]]} {
    error "the link register's D comes from [master_of $link_and], not an AND2"
}
set link_inverter ""
foreach pin {A B} {
    set first [inverted_source [pin_net $link_and $pin]]
    if {$first ne ""} {
        if {$link_inverter ne ""} {
            error "both inputs of [$link_and getName] come through inverter pairs"
        }
        set link_inverter $first
    }
}
if {$link_inverter eq ""} {
    error "no input of [$link_and getName] comes through an inverter pair"
}
set link_next [pin_net $link_inverter A]
set link_next_gate [driver_of $link_next]
if {![string match AND* [master_of $link_next_gate]]} {
    error "link_next [$link_next getName] comes from [master_of $link_next_gate], not an AND"
}
report "ANCHOR link_next [$link_next getName] from [master_of $link_next_gate] [$link_next_gate getName]"

# Lane 0's word is DATA: the enable of lane 0's receive lane clock gate is
# that term AND width_lanes_q[0], and the term also feeds run_open_q.
set lane_gate [$block findInst {u_rx_destripe.g_lane[0].u_lane_gate.u_icg}]
if {$lane_gate eq "NULL"} {
    error "no clock gate of receive lane 0"
}
set enable_and [driver_of [logic_source [pin_net $lane_gate ENA]]]
set run_open_reg [register u_deskew_ctrl.run_open_q]
set run_open_inputs {}
foreach iterm [[driver_of [logic_source [pin_net $run_open_reg D]]] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend run_open_inputs [[$iterm getNet] getName]
    }
}
set lane0_data ""
foreach iterm [$enable_and getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [lsearch -exact $run_open_inputs [$net getName]] >= 0} {
        set lane0_data $net
    }
}
if {$lane0_data eq ""} {
    error "no input of [$enable_and getName] also feeds run_open_q's logic"
}
report "ANCHOR lane0_data [$lane0_data getName] into [$enable_and getName] and run_open_q"

set word_regs [lmap bit {0 1 2 3} {register "u_rx_destripe.word_q\[$bit\]"}]
set not_link_up [pin_net $link_reg QN]

# mode_q's next state, ahead of any hold cell that repair put in front of
# the register. It must feed that path alone, because its load moves.
set mode_source [logic_source [pin_net $mode_reg D]]
set mode_loads [loads_of $mode_source]
if {[llength $mode_loads] != 2} {
    error "mode_q's next state [$mode_source getName] has [expr {[llength $mode_loads] / 2}] loads"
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
        if {![string match spare_*_gate_* [$inst getName]] || [master_of $inst] ne $master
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

# LOOP TIMING
# Setup at the slow corner on the paths that the patch changes, first with
# revision B's own extraction.
set loop_groups {
    link      {-to {u_deskew_ctrl.link_up*}}
    mode      {-to {u_deskew_ctrl.mode_q*}}
    recentre  {-to {u_deskew_ctrl.recentring_q*}}
    adjust    {-to {u_deskew_ctrl.skp_adjust*}}
    beat      {-from {u_rx_destripe.word_q*} -to {u_deskew_ctrl.link_up* u_deskew_ctrl.mode_q*}}
}

proc report_loop {label} {
    set file $::report_dir/eco_revc.loop_$label.rpt
    close [open $file w]
    foreach {group selection} $::loop_groups {
        set args {}
        foreach {option patterns} $selection {
            set objects {}
            foreach pattern $patterns {
                lappend objects {*}[get_cells $pattern]
            }
            lappend args $option $objects
        }
        foreach {delay corner} {max SS min FF} {
            set worst ""
            foreach path [find_timing_paths {*}$args -path_delay $delay -corner $corner -group_path_count 1] {
                set slack [get_property $path slack]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
            set ::loop_slack($label,$group,$delay) $worst
            if {$worst ne ""} {
                report_checks {*}$args -path_delay $delay -corner $corner -format full_clock_expanded \
                    -fields {slew cap fanout} -digits 1 >> $file
            }
        }
    }
}

foreach corner {SS FF} {
    read_spef -corner $corner $::env(ECO_BASE_DIR)/final_$corner.spef
}
report_loop before

# link_next is an AND, and it sits on the receive side's longest path to
# skp_adjust. NOT broken joins it at the AND's input with the most setup
# slack, which must feed that AND alone.
set term_pin ""
set term_slack ""
foreach iterm [$link_next_gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
    }
    set name [$link_next_gate getName]/[[$iterm getMTerm] getName]
    set slack ""
    foreach path [find_timing_paths -through [get_pins $name] -path_delay max -corner SS -group_path_count 1] {
        set path_slack [get_property $path slack]
        if {$slack eq "" || $path_slack < $slack} {
            set slack $path_slack
        }
    }
    report [format "TERM %-24s %8.1f ps" $name $slack]
    if {[llength [loads_of [$iterm getNet]]] == 2 && ($term_slack eq "" || $slack > $term_slack)} {
        set term_pin [[$iterm getMTerm] getName]
        set term_slack $slack
    }
}
if {$term_pin eq ""} {
    error "no input of [$link_next_gate getName] feeds it alone"
}
set link_term [pin_net $link_next_gate $term_pin]
report "ANCHOR link_term [$link_term getName] into [$link_next_gate getName]/$term_pin, $term_slack ps"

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
# the link_next term gets the nearest one.
set plan [list \
    link_term OA21x2 $link_next_gate  not_broken INVx1 $link_next_gate  broken OA21x2 $link_next_gate \
    lane0_gap NOR2x1 $link_reg  mode_next AO21x1 $mode_reg \
    count_low NAND2x1 [lindex $word_regs 0]  count_high NAND2x1 [lindex $word_regs 2]]
foreach {name type target} $plan {
    set spare($name) [free_spare $type [location $target]]
    set target_of($name) $target
}

set touched [dict create]
set gates 0

proc place_gate {name connections} {
    set spare $::spare($name)
    $spare setDoNotTouch 0
    set output [odb::dbNet_create $::block eco_revc_$name]
    foreach {pin net} $connections {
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
    set inputs [lmap {pin net} $connections {string cat $pin = [$net getName]}]
    report [format "GATE %-12s %-16s %-14s %5.1f um from %-36s %s" $name [$spare getName] \
        [master_of $spare] $distance [$::target_of($name) getName] [join $inputs " "]]
    return $output
}

# A beat is part-assembled while word_q is not zero, and lane 0's word is
# not DATA while the link is up. The register outputs are QN.
set count_low [place_gate count_low [list A [pin_net [lindex $word_regs 0] QN] B [pin_net [lindex $word_regs 1] QN]]]
set count_high [place_gate count_high [list A [pin_net [lindex $word_regs 2] QN] B [pin_net [lindex $word_regs 3] QN]]]
set lane0_gap [place_gate lane0_gap [list A $not_link_up B $lane0_data]]
set broken [place_gate broken [list A1 $count_low A2 $count_high B $lane0_gap]]
set not_broken [place_gate not_broken [list A $broken]]

# link_next AND NOT broken, and mode_q's next state OR broken. The mode
# register's D holds rst_n in its set term, so OR-ing broken into it is the
# RTL's set priority.
set link_term_new [place_gate link_term [list A1 $link_term A2 $link_term B $not_broken]]
set mode_next_new [place_gate mode_next [list A1 $mode_source A2 $mode_source B $broken]]

# REWIRING
# The AND's input and the mode register's path take the patched terms.
proc move_load {inst pin new} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $new
    dict set ::touched [$old getName] $old
    report [format "MOVE %s/%s from %s to %s" [$inst getName] $pin [$old getName] [$new getName]]
}

move_load $link_next_gate $term_pin $link_term_new
foreach {inst pin} $mode_loads {
    move_load $inst $pin $mode_next_new
}

report "GATES $gates of at most $change_limit"
if {$gates > $change_limit} {
    error "the patch takes $gates gates, over the limit of $change_limit"
}

# ROUTING
# The old wires of every touched net are removed, so that only those nets
# are routed anew on top of revision B's wiring.
foreach name [lsort [dict keys $touched]] {
    set net [dict get $touched $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
report "ROUTE [dict size $touched] nets rerouted: [lsort [dict keys $touched]]"
set congestion_report $report_dir/eco_revc.congestion.rpt
file delete $congestion_report
global_route -end_incremental -congestion_report_file $congestion_report
if {[file exists $congestion_report]} {
    error "global route overflow, see $congestion_report"
}

set drc_report $report_dir/eco_revc.drc.rpt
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

# Written before extraction, as revision B's final database is.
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
report [format "%-10s %-5s %10s %10s %10s" group check before_ps after_ps change_ps]
foreach {group selection} $loop_groups {
    foreach delay {max min} {
        set before $loop_slack(before,$group,$delay)
        set after $loop_slack(after,$group,$delay)
        if {$after eq ""} {
            error "no timed $delay path for the group $group"
        }
        if {$before eq ""} {
            report [format "SLACK %-10s %-5s %10s %10.1f %10s" $group $delay new $after new]
        } else {
            report [format "SLACK %-10s %-5s %10.1f %10.1f %+10.1f" $group $delay $before $after [expr {$after - $before}]]
        }
    }
}
report_stage eco_revc
report_hard_paths eco_revc
file delete $report_dir/eco_revc.skew.rpt
foreach corner {SS FF} {
    report_clock_skew -corner $corner -digits 1 >> $report_dir/eco_revc.skew.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $report_dir/eco_revc.electrical.rpt
close $eco_report
