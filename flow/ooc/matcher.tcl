# Out-of-context synthesis of one matcher

yosys -import

set root [file normalize [file join [file dirname [info script]] .. ..]]
set sources {}
foreach file {
    rtl/lib/secded_pkg.sv rtl/lib/tmr_vote.sv rtl/lib/tmr_reg.sv rtl/lib/sdp_ram.sv
    rtl/lib/secded_decode.sv rtl/engine/engine_pkg.sv rtl/engine/seed_buffer.sv
    rtl/engine/search_lane.sv rtl/engine/matcher.sv rtl/engine/cluster_collector.sv
    rtl/engine/store_bin_ram.sv flow/ooc/matcher_ooc.sv
} {
    lappend sources [file join $root $file]
}

set cells [file join [exec yosys-config --datdir] ecp5 cells_bb.v]

# Read flat like the whole image, voters as kept LUT4 cells. The carry cell's
# black box is declared in store_bin_ram.sv, and the installed cells_bb.v has none.
read_slang -D SYNTHESIS -v $cells -v [file join $root flow lut4_blackbox.v] {*}$sources --top matcher_ooc
synth_ecp5 -nowidelut -top matcher_ooc -run :map_gates
techmap -map [file join $root flow carry_map.v]
synth_ecp5 -nowidelut -top matcher_ooc -run map_gates: -json $::env(OOC_BUILD)/matcher.json
tee -o $::env(OOC_BUILD)/matcher.stat stat
