# INPUTS
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc required {name} {
    set value [setting $name]
    if {$value eq ""} {
        error "$name is not set"
    }
    return $value
}

# MISSES
# Misses of one kind are listed up to a limit and then counted, so an
# unstitched or broken design does not print a line for every flop.
set miss_limit 20
set miss_count 0
set miss_by_area [dict create]

proc miss {area text} {
    incr ::miss_count
    dict incr ::miss_by_area $area
    if {[dict get $::miss_by_area $area] <= $::miss_limit} {
        puts "FAIL $area: $text"
    }
}

proc finish {} {
    dict for {area count} $::miss_by_area {
        if {$count > $::miss_limit} {
            puts "FAIL $area: [expr {$count - $::miss_limit}] more misses not listed"
        }
    }
    if {$::miss_count > 0} {
        puts "CHECK FAIL"
        exit 1
    }
    puts "CHECK PASS"
    exit 0
}

# A script error is a miss too: a check that cannot run never passes.
proc run_check {body} {
    if {[catch {uplevel #0 $body} message] == 1} {
        miss setup $message
    }
    finish
}

# DESIGN
proc load_design {} {
    set ::level [required CHECK_LEVEL]
    if {$::level ni {lane_pair lphy_top}} {
        error "unknown level '$::level'"
    }
    set def [required CHECK_DEF]
    if {![file readable $def]} {
        error "cannot read $def"
    }
    set lefs [concat [list [required TECH_LEF]] [required CELL_LEFS] [setting MACRO_LEFS]]
    if {$::level eq "lphy_top"} {
        lappend lefs [required PARTITION_LEF]
    }
    foreach lef $lefs {
        if {![file readable $lef]} {
            error "cannot read $lef"
        }
        read_lef $lef
    }
    read_def $def

    set ::db [ord::get_db]
    set ::tech [$::db getTech]
    set ::block [ord::get_db_block]
    set ::dbu [$::block getDbUnitsPerMicron]
    if {[$::block getName] ne $::level} {
        error "$def holds [$::block getName], not $::level"
    }
    puts "design $::level from $def"
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# A box is a list {x0 y0 x1 y1} in microns.
proc box_of {rect} {
    return [list [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]]
}

proc overlap_area {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set width [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
    if {$width <= 0 || $height <= 0} {
        return 0.0
    }
    return [expr {$width * $height}]
}

proc inside {x y box} {
    lassign $box x0 y0 x1 y1
    return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

proc format_box {box} {
    return [format "(%.3f %.3f) (%.3f %.3f)" {*}$box]
}

proc polygon_points {polygon} {
    set vector [$polygon getPoints]
    set points {}
    for {set i 0} {$i < [$vector size]} {incr i} {
        set point [$vector get $i]
        lappend points [um [$point getX]] [um [$point getY]]
    }
    return $points
}

# The notch of the top is one eighth of the die wide and 40% of it high,
# centred on the south edge.
proc notch_target {} {
    lassign [box_of [$::block getDieArea]] x0 y0 x1 y1
    set width [expr {($x1 - $x0) / 8}]
    set centre [expr {($x0 + $x1) / 2}]
    return [list [expr {$centre - $width / 2}] $y0 [expr {$centre + $width / 2}] [expr {$y0 + 0.4 * ($y1 - $y0)}]]
}

# A notch cut out of a rectilinear die is taken as it is. The south edge of
# the outline then has exactly two corners between the die corners.
proc notch_box {} {
    lassign [box_of [$::block getDieArea]] x0 y0 x1 y1
    set polygon [$::block getDieAreaPolygon]
    if {[$polygon isRect]} {
        return [notch_target]
    }
    set points [polygon_points $polygon]
    set edge_xs {}
    foreach {x y} $points {
        if {abs($y - $y0) < 1e-6 && $x > $x0 + 1e-6 && $x < $x1 - 1e-6} {
            lappend edge_xs $x
        }
    }
    set edge_xs [lsort -real -unique $edge_xs]
    if {[llength $edge_xs] != 2} {
        error "cannot find the notch in the die outline $points"
    }
    lassign $edge_xs notch_x0 notch_x1
    set notch_y1 $y0
    foreach {x y} $points {
        if {abs($x - $notch_x0) < 1e-6 || abs($x - $notch_x1) < 1e-6} {
            set notch_y1 [expr {max($notch_y1, $y)}]
        }
    }
    return [list $notch_x0 $y0 $notch_x1 $notch_y1]
}

# FLOW SETTINGS
# The level's settings are read in a separate interpreter, so that nothing
# they set can change the check.
proc flow_settings {level} {
    set directory [file join [setting CHECK_FLOW_DIR flow] $level]
    set settings [interp create]
    if {![info exists ::env(RUN_DIR)]} {
        set ::env(RUN_DIR) [pwd]
    }
    set file [file join $directory settings.tcl]
    if {[file readable $file]} {
        $settings eval [list source $file]
    }
    return $settings
}
