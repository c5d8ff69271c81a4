#!/bin/sh
# Run the device top smoke test in Icarus, optionally with one model replaced
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD_DIR:-$root/build/top/smoke}
mkdir -p "$out"

models="$root/sim/ecp5/EHXPLLL.v $root/sim/ecp5/ECLKSYNCB.v $root/sim/ecp5/CLKDIVF.v $root/sim/ecp5/DELAYF.v
        $root/sim/ecp5/IDDRX2F.v $root/sim/ecp5/IDDRX1F.v $root/sim/ecp5/ODDRX1F.v"
if [ -n "$REPLACE_MODEL" ]; then
  echo "Replacing $(basename "$REPLACE_MODEL") with $REPLACE_MODEL"
  models=$(for m in $models; do
    if [ "$(basename "$m")" = "$(basename "$REPLACE_MODEL")" ]; then echo "$REPLACE_MODEL"; else echo "$m"; fi
  done)
fi

echo "Compiling"
iverilog -g2012 -o "$out/top_smoke.vvp" -s top_smoke_tb \
  $models \
  "$root/rtl/lib/tmr_vote.sv" "$root/rtl/lib/tmr_reg.sv" "$root/rtl/lib/tmr_reset_sync.sv" "$root/rtl/lib/cdc_sync_bits.sv" \
  "$root/rtl/io/lane_input.sv" "$root/rtl/io/lvds_output.sv" "$root/rtl/io/rgmii_io.sv" "$root/rtl/io/sdram_io.sv" \
  "$root/rtl/top/clocking.sv" "$root/rtl/top/coinc_top.sv" \
  "$root/tb/top_smoke/coinc_core_stub.sv" "$root/tb/top_smoke/clock_probe.sv" "$root/tb/top_smoke/top_smoke_tb.sv"

echo "Running"
vvp -n "$out/top_smoke.vvp" | tee "$out/top_smoke.log"
grep -q "^PASS top smoke test" "$out/top_smoke.log"
