# INPUTS
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(PARTITION_LEF)] {
    read_lef $lef
}
read_def $::env(HOLD_DEF)
set block [ord::get_db_block]

# Hold repair names its cells hold*, and the kit's delay cells serve hold
# alone. The port buffers of the data inputs are delay cells too, but every
# port has its buffer anyway, so they are counted apart.
proc is_delay {inst} {
    expr {[string match HB* [[$inst getMaster] getName]] || [string match hold* [$inst getName]]}
}

proc is_buffer {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# ENDS OF A CHAIN
# Follows buffers forward to the first pin that is not a buffer input, and
# back to the first driver that is not a buffer.
proc path_end {inst} {
    for {set step 0} {$step < 100} {incr step} {
        set net [output_net $inst]
        if {$net eq "NULL"} {
            return "unconnected"
        }
        set sink ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set sink $iterm
                break
            }
        }
        if {$sink eq ""} {
            set bterms [$net getBTerms]
            return [expr {[llength $bterms] ? "port [[lindex $bterms 0] getName]" : "unconnected"}]
        }
        set next [$sink getInst]
        if {![is_buffer $next]} {
            return "pin [$next getName]/[[$sink getMTerm] getName]"
        }
        set inst $next
    }
    return "unconnected"
}

proc path_start {inst} {
    for {set step 0} {$step < 100} {incr step} {
        set net [input_net $inst]
        if {$net eq "NULL"} {
            return "unconnected"
        }
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return "port [[lindex $bterms 0] getName]"
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return "unconnected"
        }
        set prev [$driver getInst]
        if {![is_buffer $prev]} {
            return "pin [$prev getName]/[[$driver getMTerm] getName]"
        }
        set inst $prev
    }
    return "unconnected"
}

# GROUPS
proc group_of {start end} {
    if {[string match "pin */SI" $end]} {
        return "scan shift into SI pins"
    }
    if {[string match "port pipe_rx_*" $start]} {
        return "PIPE receive inputs"
    }
    if {[string match "port tx_beat_*" $start]} {
        return "flit transmit inputs"
    }
    if {[string match "port *" $start]} {
        return "other inputs"
    }
    if {[string match "pin u_pair*" $start] && [string match "port *" $end]} {
        return "partition outputs to ports"
    }
    if {[string match "pin u_pair*" $start]} {
        return "partition outputs to top registers"
    }
    if {[string match "pin u_pair*" $end]} {
        return "top registers to partition inputs"
    }
    if {[string match "port rx_beat_*" $end]} {
        return "receive beat outputs"
    }
    if {[string match "port *" $end]} {
        return "other outputs"
    }
    foreach point [list $end $start] {
        if {[regexp {^pin (u_tx_gearbox|u_rx_destripe|u_deskew_ctrl|u_l0p_ctrl)} $point -> unit]} {
            return "top logic, $unit"
        }
        if {[regexp {^pin rx_(data|valid)_q} $point]} {
            return "top logic, PIPE receive flops"
        }
    }
    return "top logic, other"
}

# COUNT
set port_cells 0
set count [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
    if {![is_delay $inst]} {
        continue
    }
    set start [path_start $inst]
    if {[string match "port *" $start] && [llength [[input_net $inst] getBTerms]]} {
        incr port_cells
        continue
    }
    dict incr count [group_of $start [path_end $inst]]
    dict incr masters [[$inst getMaster] getName]
}

set total 0
set report [open $::env(HOLD_REPORT) w]
puts $report [format "%-40s %8s" group cells]
foreach group [lsort [dict keys $count]] {
    set cells [dict get $count $group]
    incr total $cells
    puts $report [format "%-40s %8d" $group $cells]
}
puts $report [format "%-40s %8d" "all hold cells" $total]
puts $report [format "%-40s %8d" "delay cells as port buffers" $port_cells]
foreach master [lsort [dict keys $masters]] {
    puts $report [format "%-40s %8d" $master [dict get $masters $master]]
}
close $report
puts "hold_cells: $total hold cells, $port_cells port buffers"
