#!/bin/sh
# Out-of-context synthesis and place and route of one link side
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
export OOC_BUILD="${OOC_BUILD:-$root/build/link/ooc}"
export TMPDIR=/tmp
seed="${SEED:-1}"
mkdir -p "$OOC_BUILD"

echo "link_side: synthesis"
yosys -q -l "$OOC_BUILD/yosys.log" -c "$root/flow/ooc/link_side.tcl"
python3 "$root/flow/carry_ends.py" "$OOC_BUILD/link_side.json" --output "$OOC_BUILD/link_side.json"

echo "link_side: place and route, seed $seed"
rm -f "$OOC_BUILD/report.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --seed "$seed" \
  --json "$OOC_BUILD/link_side.json" --pre-pack "$root/flow/ooc/link_side_clocks.py" \
  --report "$OOC_BUILD/report.json" --log "$OOC_BUILD/nextpnr.log" \
  --sdf "$OOC_BUILD/routed.sdf" --write "$OOC_BUILD/routed.json" || true

echo "link_side: results"
python3 "$root/flow/ooc/ooc_report.py" "$OOC_BUILD/report.json" "$OOC_BUILD/link_side.stat" \
  "$root/flow/ooc/link_side_clocks.py" "$OOC_BUILD/nextpnr.log"
