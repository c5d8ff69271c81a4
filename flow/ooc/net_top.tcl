# Out-of-context synthesis of net_top

yosys -import

set root [file normalize [file join [file dirname [info script]] .. ..]]
set lib [glob [file join $root rtl lib *.sv]]
set package [file join $root rtl lib secded_pkg.sv]
set lib [concat [list $package] [lsearch -all -inline -not -exact [lsort $lib] $package]]
set net [lsort [glob [file join $root rtl net *.sv]]]

read_slang --best-effort-hierarchy {*}$lib {*}$net --top net_top
synth_ecp5 -nowidelut -top net_top -json $::env(OOC_BUILD)/net_top.json
tee -o $::env(OOC_BUILD)/net_top.stat stat
