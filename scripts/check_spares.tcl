source [file join [file dirname [info script]] check_common.tcl]

run_check {
    load_design
    set min_share 0.02
    set max_distance 20.0
    set grid 2.0

    # SPARE GROUPS
    # The flow names every spare cell spare_<group>_<role>.
    set spare_area 0.0
    set cell_area 0.0
    set groups [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set type [$master getType]
        if {[$master isBlock] || ![string match CORE* $type] || $type in {CORE_WELLTAP CORE_SPACER} || [regexp {^(FILL|DECAP)} [$master getName]]} {
            continue
        }
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
            set spare_area [expr {$spare_area + $area}]
            lassign [box_of [$inst getBBox]] x0 y0 x1 y1
            dict lappend groups $group [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
        } else {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set centres [dict create]
    dict for {group points} $groups {
        set sum_x 0.0
        set sum_y 0.0
        foreach point $points {
            set sum_x [expr {$sum_x + [lindex $point 0]}]
            set sum_y [expr {$sum_y + [lindex $point 1]}]
        }
        dict set centres $group [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
    }

    # AREA
    set share [expr {$cell_area > 0 ? $spare_area / $cell_area : 0.0}]
    puts [format "spares %d groups, %.1f um2, %.2f%% of %.1f um2 of other cells" \
        [dict size $groups] $spare_area [expr {100 * $share}] $cell_area]
    if {[dict size $groups] == 0} {
        miss spares "no spare_<group>_* instances"
    } elseif {$share < $min_share} {
        miss spares [format "spare cells are %.2f%% of the cell area, under %.0f%%" [expr {100 * $share}] [expr {100 * $min_share}]]
    }

    # COVERAGE
    # At the top the notch and its core margin are left out, and so are the
    # partitions, which carry their own spares.
    lassign [box_of [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
    set excluded {}
    if {$level eq "lphy_top"} {
        set margin [expr {$core_x0 - [lindex [box_of [$block getDieArea]] 0]}]
        lassign [notch_box] notch_x0 notch_y0 notch_x1 notch_y1
        lappend excluded [list [expr {$notch_x0 - $margin}] $notch_y0 [expr {$notch_x1 + $margin}] [expr {$notch_y1 + $margin}]]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                lappend excluded [box_of [$inst getBBox]]
            }
        }
    }
    set columns {}
    for {set x $core_x0} {$x < $core_x1} {set x [expr {$x + $grid}]} {
        lappend columns $x
    }
    lappend columns $core_x1
    set rows {}
    for {set y $core_y0} {$y < $core_y1} {set y [expr {$y + $grid}]} {
        lappend rows $y
    }
    lappend rows $core_y1
    if {[dict size $centres] == 0} {
        set columns {}
    }
    set points 0
    set far 0
    set worst {0 0 0.0 ""}
    foreach x $columns {
        foreach y $rows {
            set skip 0
            foreach box $excluded {
                if {[inside $x $y $box]} {
                    set skip 1
                    break
                }
            }
            if {$skip} {
                continue
            }
            incr points
            set nearest 1e9
            set nearest_group ""
            dict for {group centre} $centres {
                lassign $centre cx cy
                set distance [expr {hypot($x - $cx, $y - $cy)}]
                if {$distance < $nearest} {
                    set nearest $distance
                    set nearest_group $group
                }
            }
            if {$nearest > $max_distance} {
                incr far
            }
            if {$nearest > [lindex $worst 2]} {
                set worst [list $x $y $nearest $nearest_group]
            }
        }
    }
    if {[dict size $centres] == 0} {
        return
    }
    lassign $worst x y distance group
    puts [format "spare coverage %d points on a %.0f um grid, farthest (%.1f, %.1f) at %.1f um from group %s" \
        $points $grid $x $y $distance $group]
    if {$far > 0} {
        miss spares [format "%d of %d points are over %.0f um from a spare group, farthest (%.1f, %.1f) at %.1f um" \
            $far $points $max_distance $x $y $distance]
    }
}
