# INPUTS
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set pairs 8
set status 0

proc fail {text} {
    puts "flat_timing: $text"
    puts "flat_timing: $::mode $::corner FAIL"
    exit 1
}

proc readable {path} {
    if {$path eq "" || ![file readable $path]} {
        fail "cannot read [expr {$path eq "" ? "an unnamed file" : $path}]"
    }
    return $path
}

proc setting {name} {
    return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}

# NETLISTS
# One netlist serves all eight copies of the partition, which link under the
# top as hierarchical instances.
foreach lib [concat $::env(FLAT_LIBS) $::env(MACRO_LIBS)] {
    read_liberty [readable $lib]
}
read_verilog [readable $::env(FLAT_PARTITION_NETLIST)]
read_verilog [readable $::env(FLAT_TOP_NETLIST)]
if {[catch {link_design lphy_top} message]} {
    fail "link: $message"
}
for {set pair 0} {$pair < $pairs} {incr pair} {
    if {[llength [get_cells -quiet u_pair$pair]] != 1} {
        fail "the top has no instance u_pair$pair"
    }
}

# PARASITICS
set partition_spef [setting FLAT_PARTITION_SPEF]
set top_spef [setting FLAT_TOP_SPEF]
if {$partition_spef ne ""} {
    readable $partition_spef
    for {set pair 0} {$pair < $pairs} {incr pair} {
        read_spef -path u_pair$pair $partition_spef
    }
}
if {$top_spef ne ""} {
    read_spef [readable $top_spef]
}
puts "flat_timing: $mode $corner, parasitics: top [expr {$top_spef eq "" ? "none" : $top_spef}],\
    partitions [expr {$partition_spef eq "" ? "none" : $partition_spef}]"

# CONSTRAINTS
# Before the top has its tree, every clock stays ideal. A propagated clock
# would reach the partitions through one unbuffered port net.
set top_tree [expr {[setting FLAT_TOP_TREE] eq "1"}]
set ::clock_tree_built $top_tree
read_sdc [readable $::env(FLAT_SDC)]

# The top's constraints carry no crossing exceptions, because no path of the
# top's own crosses between the clocks. Flat, the partitions' crossings are
# seen, so they get the partitions' bound: one period, no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_rx]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_rx] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_rx]
set_false_path -hold -from [get_clocks clk_rx] -to [get_clocks clk_core]
if {$top_tree} {
    set_propagated_clock [all_clocks]
    puts "flat_timing: clocks propagated from the ports"
} else {
    puts "flat_timing: no clock tree at the top, clocks ideal"
}

# SLACK
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "flat_timing: %s %s worst setup %.1f ps, worst hold %.1f ps" $mode $corner $setup $hold]
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1
if {$setup < 0 || $hold < 0} {
    puts "flat_timing: $mode $corner FAIL"
    exit 1
}
puts "flat_timing: $mode $corner PASS"
exit 0
