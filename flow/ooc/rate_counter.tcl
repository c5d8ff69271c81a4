# Out-of-context synthesis of one rate counter

yosys -import

set root [file normalize [file join [file dirname [info script]] .. ..]]
set sources {}
foreach file {
    rtl/lib/secded_pkg.sv rtl/lib/tmr_vote.sv rtl/lib/tmr_reg.sv
    rtl/engine/store_ecc_pkg.sv rtl/engine/store_syndrome.sv rtl/engine/rate_counter.sv
} {
    lappend sources [file join $root $file]
}

set cells [file join [exec yosys-config --datdir] ecp5 cells_bb.v]

# Read flat like the whole image, voters and syndrome trees as kept LUT4 cells
read_slang -D SYNTHESIS -v $cells -v [file join $root flow lut4_blackbox.v] {*}$sources --top rate_counter
synth_ecp5 -nowidelut -top rate_counter -run :map_gates
techmap -map [file join $root flow carry_map.v]
synth_ecp5 -nowidelut -top rate_counter -run map_gates: -json $::env(OOC_BUILD)/rate_counter.json
tee -o $::env(OOC_BUILD)/rate_counter.stat stat
