#!/usr/bin/env python3
"""Print the frequencies and resources of an out-of-context run and fail on a missed clock."""
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from clock_targets import short_name  # noqa: E402

if len(sys.argv) != 5:
    sys.exit("usage: ooc_report.py REPORT STAT CLOCK_SCRIPT NEXTPNR_LOG")
report_path, stat_path, clocks_path, log_path = sys.argv[1:]
report = json.load(open(report_path))


# Collect the targets that the unit's clock script gives nextpnr
class Targets:
    def __init__(self):
        self.clocks = {}

    def addClock(self, net, mhz):  # noqa: N802
        self.clocks[net] = float(mhz)


targets = Targets()
exec(open(clocks_path).read(), {"ctx": targets})
if not targets.clocks:
    sys.exit(f"ooc: {clocks_path} sets no clock")

frequencies = report.get("fmax")
utilisation = report.get("utilization")
if not frequencies or not utilisation:
    sys.exit(f"ooc: {report_path} has no fmax or utilization section")

# Judge every clock by the script's target, because nextpnr times a clock it has no target for at 12 MHz
failed = False
for line in re.findall(r"^.*ignoring clock constraint.*$", open(log_path, errors="replace").read(), re.M):
    print(f"ooc: FAIL {line.strip()}")
    failed = True
for clock, figures in sorted(frequencies.items()):
    achieved, constraint = figures["achieved"], figures["constraint"]
    target = targets.clocks.get(short_name(clock))
    if target is None:
        print(f"ooc: FAIL {clock} is timed at {constraint:.1f} MHz but has no target in {clocks_path}")
        failed = True
        continue
    if abs(1e6 / constraint - 1e6 / target) > 1.0:
        print(f"ooc: FAIL {clock} is timed at {constraint:.1f} MHz, its target is {target:.1f} MHz")
        failed = True
    verdict = "met" if achieved >= target else "MISSED"
    failed |= achieved < target
    print(f"ooc: {clock:12s} {achieved:7.1f} MHz (target {target:.1f}) {verdict}")
for clock in sorted(set(targets.clocks) - {short_name(name) for name in frequencies}):
    print(f"ooc: {clock:12s} not timed, no register path")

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
