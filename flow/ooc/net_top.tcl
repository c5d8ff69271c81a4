# Out-of-context synthesis of net_top

yosys -import

set root [file normalize [file join [file dirname [info script]] .. ..]]
set lib [glob [file join $root rtl lib *.sv]]
set package [file join $root rtl lib secded_pkg.sv]
set lib [concat [list $package] [lsearch -all -inline -not -exact [lsort $lib] $package]]
set net [lsort [glob [file join $root rtl net *.sv]]]

set cells [file join [exec yosys-config --datdir] ecp5 cells_bb.v]

# Read flat like the whole image, voters as kept LUT4 cells
read_slang -D SYNTHESIS -v $cells -v [file join $root flow lut4_blackbox.v] {*}$lib {*}$net --top net_top
synth_ecp5 -nowidelut -top net_top -run :map_gates
techmap -map [file join $root flow carry_map.v]
synth_ecp5 -nowidelut -top net_top -run map_gates: -json $::env(OOC_BUILD)/net_top.json
tee -o $::env(OOC_BUILD)/net_top.stat stat
