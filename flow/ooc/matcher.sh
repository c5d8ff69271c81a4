#!/bin/sh
# Out-of-context synthesis and place and route of one matcher
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
export OOC_BUILD="${OOC_BUILD:-$root/build/engine/ooc}"
export TMPDIR=/tmp
seed="${SEED:-1}"
mkdir -p "$OOC_BUILD"

echo "matcher: synthesis"
yosys -q -l "$OOC_BUILD/yosys.log" -c "$root/flow/ooc/matcher.tcl"
python3 "$root/flow/carry_ends.py" "$OOC_BUILD/matcher.json" --output "$OOC_BUILD/matcher.json"

echo "matcher: place and route, seed $seed"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --seed "$seed" \
  --json "$OOC_BUILD/matcher.json" --pre-pack "$root/flow/ooc/matcher_clocks.py" \
  --report "$OOC_BUILD/report.json" --log "$OOC_BUILD/nextpnr.log"

echo "matcher: results"
python3 "$root/flow/ooc/ooc_report.py" "$OOC_BUILD/report.json" "$OOC_BUILD/matcher.stat" \
  "$root/flow/ooc/matcher_clocks.py" "$OOC_BUILD/nextpnr.log"
