# Out-of-context synthesis of one link side

yosys -import

set root [file normalize [file join [file dirname [info script]] .. ..]]
set sources [list [file join $root rtl lib secded_pkg.sv]]
foreach file [lsort [glob [file join $root rtl lib *.sv]]] {
    if {[file tail $file] ne "secded_pkg.sv"} { lappend sources $file }
}
foreach file [lsort [glob [file join $root rtl link *.sv]]] {
    lappend sources $file
}

set cells [file join [exec yosys-config --datdir] ecp5 cells_bb.v]

# Read flat like the whole image, voters as kept LUT4 cells
read_slang -D SYNTHESIS -v $cells -v [file join $root flow lut4_blackbox.v] {*}$sources --top link_side
synth_ecp5 -nowidelut -top link_side -run :map_gates
techmap -map [file join $root flow carry_map.v]
synth_ecp5 -nowidelut -top link_side -run map_gates: -json $::env(OOC_BUILD)/link_side.json
tee -o $::env(OOC_BUILD)/link_side.stat stat
