#!/bin/sh
# Out-of-context synthesis and place and route of one sector store
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
export OOC_BUILD="${OOC_BUILD:-$root/build/store/ooc}"
export TMPDIR=/tmp
seed="${SEED:-1}"
mkdir -p "$OOC_BUILD"

echo "sector_store: lint"
verilator --lint-only -Wall --top-module sector_store \
  "$root/rtl/lib/secded_pkg.sv" "$root/rtl/lib/tmr_vote.sv" "$root/rtl/lib/tmr_reg.sv" "$root/rtl/lib/tmr_delay.sv" \
  "$root/rtl/engine/store_ecc_pkg.sv" "$root/rtl/engine/store_syndrome.sv" \
  "$root/rtl/engine/store_bin_ram.sv" "$root/rtl/engine/store_table.sv" \
  "$root/rtl/engine/sector_store.sv"

echo "sector_store: synthesis"
yosys -q -l "$OOC_BUILD/yosys.log" -c "$root/flow/ooc/sector_store.tcl"
python3 "$root/flow/carry_ends.py" "$OOC_BUILD/sector_store.json" --output "$OOC_BUILD/sector_store.json"

# The clock is set by a pre-pack script, because an LPF would demand a site for every port
echo "sector_store: place and route, seed $seed"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --seed "$seed" \
  --json "$OOC_BUILD/sector_store.json" --pre-pack "$root/flow/ooc/sector_store_clocks.py" \
  --report "$OOC_BUILD/report.json" --log "$OOC_BUILD/nextpnr.log" --timing-allow-fail

echo "sector_store: results"
python3 "$root/flow/ooc/ooc_report.py" "$OOC_BUILD/report.json" "$OOC_BUILD/sector_store.stat" \
  "$root/flow/ooc/sector_store_clocks.py" "$OOC_BUILD/nextpnr.log"
