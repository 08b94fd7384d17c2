# gatesyn tools/synth.tcl -top T -files LIST -sdc SDC -out DIR [-sdc_dir DIR] [-blackbox M ..]
set options [dict create -blackbox {} -sdc_dir .]
foreach {key value} $argv {
    if {$key eq "-blackbox"} {
        dict lappend options -blackbox $value
    } else {
        dict set options $key $value
    }
}
foreach key {-top -files -sdc -out} {
    if {![dict exists $options $key]} {
        puts stderr "synth.tcl: missing $key"
        exit 2
    }
}
set top [dict get $options -top]
set out [dict get $options -out]
file mkdir $out

set_thread_count [expr {[info exists env(FLOW_THREADS)] ? $env(FLOW_THREADS) : 4}]

# LIBRARIES
# The first Vt named gives the flops, tie cells and clock buffers, and the
# first file sets the time unit, so the SRAM's Liberty (in ns) must come last.
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lib $env(MACRO_LIBS) {
    read_liberty $lib
}
read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
    read_lef $lef
}

# DFFHQx4 has no scan twin, and scan flops and clock gates come later.
set_dont_use $env(DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# REGISTERS
# Keep every register of the text under its own name and polarity, so the
# sign-off RTL check can pair them with the netlist.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set sources {}
set list_file [open [dict get $options -files]]
foreach line [split [read $list_file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line]} {
        continue
    }
    lappend sources $line
}
close $list_file
set read_args [list -top $top]
foreach box [dict get $options -blackbox] {
    lappend read_args -blackbox $box
}
read_rtl {*}$read_args {*}$sources
read_sdc -read_dir [dict get $options -sdc_dir] [dict get $options -sdc]

synthesize -effort high -stages $out/stages

# RESULTS
write_netlist $out/$top.v
write_register_record $out/$top.registers.tsv
write_reference -findings $out/$top.ref.findings $out/$top.ref.v
report_results > $out/$top.results.rpt
report_cell_usage -flat > $out/$top.cells.rpt
report_design_area > $out/$top.area.rpt
report_estimate -path_count 4 > $out/$top.estimate.rpt
report_checks -path_count 20 > $out/$top.timing.rpt
