#!/usr/bin/env python3
# Device fit check on a nextpnr log

import re
import sys
from pathlib import Path

# Resources whose overuse stops placement
CHECKED = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "EHXPLLL", "TRELLIS_IO",
           "IOLOGIC", "SIOLOGIC", "CLKDIVF", "ECLKSYNCB", "DCCA")


def main():
    if len(sys.argv) != 2:
        print("usage: check_fit.py NEXTPNR_LOG")
        return 2
    path = Path(sys.argv[1])
    if not path.is_file():
        print(f"check_fit: no log {path}")
        return 2
    text = path.read_text(errors="replace")
    if "Device utilisation" not in text:
        print(f"check_fit: {path} has no utilisation table")
        return 2
    table = text[text.rindex("Device utilisation"):]
    usage = {}
    for match in re.finditer(r"^Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+\d+%", table, re.M):
        usage.setdefault(match.group(1), (int(match.group(2)), int(match.group(3))))
    missing = [name for name in CHECKED if name not in usage]
    if missing:
        print(f"check_fit: utilisation table lacks {', '.join(missing)}")
        return 2
    over = 0
    for name in CHECKED:
        used, available = usage[name]
        verdict = "over" if used > available else "ok"
        over += used > available
        print(f"check_fit: {name:14s} {used:7d} of {available:7d} {100 * used / available:6.1f} %  {verdict}")
    print(f"check_fit: {'does not fit' if over else 'fits'} the device")

    # Refuse a clock constraint that nextpnr dropped, because it then times that clock at 12 MHz
    ignored = re.findall(r"^.*ignoring clock constraint.*$", text, re.M)
    for line in ignored:
        print(f"check_fit: FAIL {line.strip()}")
    return 1 if over or ignored else 0


if __name__ == "__main__":
    sys.exit(main())
