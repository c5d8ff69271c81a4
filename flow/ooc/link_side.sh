#!/bin/sh
# Out-of-context build of one link side
set -eu

cd "$(dirname "$0")/../.."
build=${BUILD:-build}/link/ooc
seed=${SEED:-1}
target_mhz=133
mkdir -p "$build"
export TMPDIR=${TMPDIR:-/tmp}

echo "link_side: synthesis"
library="rtl/lib/secded_pkg.sv $(ls rtl/lib/*.sv | grep -v secded_pkg | tr '\n' ' ')"
yosys -q -l "$build/yosys.log" -p "
  read_slang --best-effort-hierarchy --top link_side $library $(ls rtl/link/*.sv | tr '\n' ' ');
  synth_ecp5 -top link_side -json $build/link_side.json;
  tee -q -o $build/stat.txt stat"

echo "link_side: place and route, seed $seed, $target_mhz MHz on both clocks"
# Keep going on a timing failure so the report is read and printed below.
rm -f "$build/report.json"
status=0
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
  --freq "$target_mhz" --seed "$seed" \
  --json "$build/link_side.json" --report "$build/report.json" --log "$build/nextpnr.log" \
  > "$build/nextpnr.out" 2>&1 || status=$?

echo "link_side: results"
grep -E "^Info:\s+(TRELLIS_COMB|TRELLIS_FF|TRELLIS_RAMW|DP16KD):" "$build/nextpnr.log"
python3 - "$build/report.json" "$target_mhz" "$status" <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
target = float(sys.argv[2])
clocks = report.get("fmax", {})
if set(clocks) != {"word_clk", "engine_clk"}:
    sys.exit(f"link_side: expected word_clk and engine_clk in the report, found {sorted(clocks)}")
failed = False
for name, entry in sorted(clocks.items()):
    achieved = entry["achieved"]
    print(f"  {name}: {achieved:.2f} MHz (target {target:.0f})")
    failed |= achieved < target
if failed or sys.argv[3] != "0":
    sys.exit(f"link_side: timing not met (nextpnr status {sys.argv[3]})")
PY
