foreach lef [concat [list $::env(TECH_LEF)] $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(CASE_SOURCE)
set block [ord::get_db_block]

# PORT REGISTER
# The register behind pipe_tx_data[0], through the output buffers.
set net [[$block findBTerm {pipe_tx_data[0]}] getNet]
set register ""
for {set depth 0} {$depth < 8 && $register eq ""} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        error "no driver on [$net getName]"
    }
    if {[$driver findITerm CLK] ne "NULL"} {
        set register $driver
    } else {
        set net [[$driver findITerm A] getNet]
    }
}
if {$register eq ""} {
    error "no register behind pipe_tx_data\[0\]"
}

# CLOCK ROOT
set clock [$register findITerm CLK]
$clock disconnect
$clock connect [[$block findBTerm clk_core] getNet]
puts "[$register getName] now clocked from the clk_core port"
write_def $::env(CASE_OUT)
