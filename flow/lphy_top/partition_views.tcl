set run_dir $::env(RUN_DIR)
set view_dir $::env(VIEW_DIR)
set stage $::env(VIEW_STAGE)
set corner $::env(VIEW_CORNER)
set routed [regexp {cts|route|fill|final} $stage]
file mkdir $view_dir

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(TIMING_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $run_dir/$stage.odb

# PARASITICS
# The kit has one set of extraction rules, so every corner reads the same
# extraction of the final layout.
set spef $run_dir/${stage}_SS.spef
if {$stage eq "final" && [file exists $spef]} {
    read_spef $spef
}

# CONSTRAINTS
# The driving cell would be counted into every arc of the model, and the top
# puts its own drivers on these pins, so those lines are left out.
set source [open $::env(SDC)]
set view_sdc [open $view_dir/lane_pair.views.sdc w]
set dropped 0
foreach line [split [read $source] "\n"] {
    if {[string match set_driving_cell* [string trim $line]]} {
        incr dropped
        continue
    }
    puts $view_sdc $line
}
close $source
close $view_sdc
if {$dropped == 0} {
    puts "VIEWS the partition constraints name no driving cell"
}
set ::clock_tree_built $routed
read_sdc $view_dir/lane_pair.views.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R}

# ESTIMATED CLOCK TREE
# The model takes its clock arrivals from the clock nets as they stand. On a
# placed partition each clock is one unbuffered net, which put 1.7 ns on every
# output, so a tree is built in this session only and never saved.
if {!$routed} {
    clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
}
set_propagated_clock [all_clocks]
if {!($stage eq "final" && [file exists $spef])} {
    estimate_parasitics -placement
}
report_clock_latency -digits 1 > $view_dir/clock_latency_$corner.rpt

# PIN STUBS
# The abstract writes every wire that is not a pin as an obstruction, so the
# enclosure of the via just above a pin becomes a short obstruction that
# touches the pin, and the pin's end-of-line keep-out then reads it as another
# net's shape. An obstruction that touches a pin on its layer and lies within
# the pin's width is that pin's own metal, so it is moved into the pin.
proc merge_pin_stubs {lef} {
    set channel [open $lef]
    set lines [split [read $channel] "\n"]
    close $channel

    # Pin shapes by layer, and where each pin's port ends
    set pins {}
    set pin ""
    set layer ""
    set index 0
    foreach line $lines {
        if {[regexp {^  PIN (\S+)} $line -> pin]} {
        } elseif {[regexp {^  END (\S+)} $line -> name] && $name eq $pin} {
            set pin ""
        } elseif {$pin ne "" && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
        } elseif {$pin ne "" && [regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
            lappend pins [list $pin $layer $x0 $y0 $x1 $y1 $index]
        }
        incr index
    }

    # Obstructions that touch a pin within its width
    set moved {}
    set in_obs 0
    set index 0
    foreach line $lines {
        if {[string match "  OBS*" $line]} {
            set in_obs 1
        } elseif {$in_obs && [string match "  END*" $line]} {
            set in_obs 0
        } elseif {$in_obs && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
        } elseif {$in_obs && [regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
            foreach shape $pins {
                lassign $shape name pin_layer px0 py0 px1 py1 at
                if {$pin_layer ne $layer} {
                    continue
                }
                set within_x [expr {$x0 >= $px0 && $x1 <= $px1 && ($y0 == $py1 || $y1 == $py0)}]
                set within_y [expr {$y0 >= $py0 && $y1 <= $py1 && ($x0 == $px1 || $x1 == $px0)}]
                if {$within_x || $within_y} {
                    dict set moved $index [list $at "        RECT  $x0 $y0 $x1 $y1 ;"]
                    break
                }
            }
        }
        incr index
    }

    set out {}
    set index 0
    set extra {}
    dict for {obs entry} $moved {
        dict lappend extra [lindex $entry 0] [lindex $entry 1]
    }
    foreach line $lines {
        if {![dict exists $moved $index]} {
            lappend out $line
        }
        if {[dict exists $extra $index]} {
            lappend out {*}[dict get $extra $index]
        }
        incr index
    }
    set channel [open $lef w]
    puts -nonewline $channel [join $out "\n"]
    close $channel
    puts "VIEWS [dict size $moved] obstructions moved into the pins they touch"
}

# Settings of the router's own for the views, where the build names them.
if {[info exists ::env(VIEW_HOOKS)] && $::env(VIEW_HOOKS) ne ""} {
    source $::env(VIEW_HOOKS)
}

# VIEWS
# The abstract is the same at every corner and is written once.
if {$corner eq "SS"} {
    write_abstract_lef $view_dir/lane_pair.lef
    merge_pin_stubs $view_dir/lane_pair.lef
}
write_timing_model -library_name lane_pair_$corner -cell_name lane_pair $view_dir/lane_pair_$corner.lib
puts "VIEWS $corner from $stage.odb"
