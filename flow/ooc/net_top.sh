#!/bin/sh
# Out-of-context synthesis and place and route of net_top
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
export OOC_BUILD="${OOC_BUILD:-$root/build/ooc/net_top}"
export TMPDIR=/tmp
seed="${SEED:-1}"
mkdir -p "$OOC_BUILD"
rm -f "$OOC_BUILD/report.json"

echo "ooc: synthesis"
yosys -q -l "$OOC_BUILD/yosys.log" -c "$root/flow/ooc/net_top.tcl"
python3 "$root/flow/carry_ends.py" "$OOC_BUILD/net_top.json" --output "$OOC_BUILD/net_top.json"

# Keep going on a timing failure so that the figures are still printed
echo "ooc: place and route, seed $seed"
status=0
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --seed "$seed" --quiet \
  --json "$OOC_BUILD/net_top.json" --pre-pack "$root/flow/ooc/net_top_clocks.py" \
  --report "$OOC_BUILD/report.json" --log "$OOC_BUILD/nextpnr.log" \
  --sdf "$OOC_BUILD/routed.sdf" --write "$OOC_BUILD/routed.json" || status=$?

echo "ooc: results"
python3 "$root/flow/ooc/ooc_report.py" "$OOC_BUILD/report.json" "$OOC_BUILD/net_top.stat" \
  "$root/flow/ooc/net_top_clocks.py" "$OOC_BUILD/nextpnr.log" || status=1
exit $status
