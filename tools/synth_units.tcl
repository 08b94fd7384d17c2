# Units stay grouped. Logic is still optimized over their borders, so the
# cells are those of the flow's netlist, each in the unit it came from.
set_keep_hierarchy -all -across
source [file join [file dirname [info script]] synth.tcl]
