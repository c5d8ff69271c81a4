#!/usr/bin/env python3
"""Print the frequencies and resources of an out-of-context run and fail on a missed clock."""
import json
import re
import sys

report_path, stat_path = sys.argv[1], sys.argv[2]
report = json.load(open(report_path))

frequencies = report.get("fmax")
utilisation = report.get("utilization")
if not frequencies or not utilisation:
    sys.exit(f"ooc: {report_path} has no fmax or utilization section")

failed = False
for clock, figures in sorted(frequencies.items()):
    achieved, constraint = figures["achieved"], figures["constraint"]
    verdict = "met" if achieved >= constraint else "MISSED"
    failed |= achieved < constraint
    print(f"ooc: {clock:12s} {achieved:7.1f} MHz (target {constraint:.1f}) {verdict}")

for cell in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "TRELLIS_RAMW"):
    used = utilisation.get(cell, {}).get("used")
    if used is None:
        sys.exit(f"ooc: no {cell} count in {report_path}")
    print(f"ooc: {cell:12s} {used}")

# LUT4 and carry counts after synthesis
# A flat netlist has no hierarchy section, so its one module section is read.
stat = open(stat_path).read()
start = stat.rfind("design hierarchy")
if start < 0:
    start = stat.rfind("=== ")
section = stat[start:] if start >= 0 else ""
if not re.search(r"^\s+\d+\s+cells\s*$", section, re.M):
    sys.exit(f"ooc: no cell counts found in {stat_path}")
for cell in ("LUT4", "CCU2C", "TRELLIS_FF", "DP16KD", "PDPW16KD", "TRELLIS_DPR16X4"):
    match = re.search(rf"^\s+(\d+)\s+{cell}\s*$", section, re.M)
    print(f"ooc: synthesis {cell:16s} {match.group(1) if match else 0}")

sys.exit(1 if failed else 0)
