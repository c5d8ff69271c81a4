#!/bin/sh
# Out-of-context synthesis and place and route of one rate counter
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
export OOC_BUILD="${OOC_BUILD:-$root/build/rate/ooc}"
export TMPDIR=/tmp
seed="${SEED:-1}"
mkdir -p "$OOC_BUILD"

echo "rate_counter: lint"
verilator --lint-only -Wall --top-module rate_counter \
  "$root/rtl/lib/secded_pkg.sv" "$root/rtl/lib/tmr_vote.sv" "$root/rtl/lib/tmr_reg.sv" \
  "$root/rtl/engine/store_ecc_pkg.sv" "$root/rtl/engine/store_syndrome.sv" \
  "$root/rtl/engine/rate_counter.sv"

echo "rate_counter: synthesis"
yosys -q -l "$OOC_BUILD/yosys.log" -c "$root/flow/ooc/rate_counter.tcl"
python3 "$root/flow/carry_ends.py" "$OOC_BUILD/rate_counter.json" --output "$OOC_BUILD/rate_counter.json"

# The clock is set by a pre-pack script, because an LPF would demand a site for every port
echo "rate_counter: place and route, seed $seed"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --seed "$seed" \
  --json "$OOC_BUILD/rate_counter.json" --pre-pack "$root/flow/ooc/rate_counter_clocks.py" \
  --report "$OOC_BUILD/report.json" --log "$OOC_BUILD/nextpnr.log" --timing-allow-fail

echo "rate_counter: results"
python3 "$root/flow/ooc/ooc_report.py" "$OOC_BUILD/report.json" "$OOC_BUILD/rate_counter.stat" \
  "$root/flow/ooc/rate_counter_clocks.py" "$OOC_BUILD/nextpnr.log"
