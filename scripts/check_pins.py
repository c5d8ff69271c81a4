#!/usr/bin/env python3
"""Pin and bank check for the coincidence processor LPF."""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow"))
from clock_targets import TABLE, TableError, read_table  # noqa: E402

DEFAULT_LPF = ROOT / "constraints" / "coinc.lpf"
DEFAULT_TOP = ROOT / "rtl" / "top" / "coinc_top.sv"
DEFAULT_IODB = Path("/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json")
PACKAGE = "CABGA554"

VCCIO = {"LVDS": "2.5", "LVCMOS25": "2.5", "LVCMOS33": "3.3"}
DIFFERENTIAL = {"LVDS"}
LVDS_OUTPUT_BANKS = {2, 3, 6, 7}
FREE_BANKS = {8}
PLL_INPUT_PORTS = {"ref_clk_left", "ref_clk_right"}
PCLK_PORTS = {"rgmii_rxc"}
COMPLEMENT = {"A": "B", "C": "D"}


class Checker:
    def __init__(self):
        self.faults = []

    def fault(self, text):
        self.faults.append(text)
        print(f"  FAULT {text}")


def read_ports(path, checker):
    """Return {bit name: direction} from the ANSI header of coinc_top."""
    text = path.read_text()
    text = re.sub(r"//[^\n]*", "", text)
    header = re.search(r"module\s+coinc_top\s*\((.*?)\);", text, re.S)
    if not header:
        checker.fault(f"{path}: no coinc_top port list")
        return {}
    ports = {}
    declaration = re.compile(
        r"^\s*(input|output|inout)\s+(?:wire|logic|reg)?\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.+?)\s*$")
    for item in header.group(1).split("\n"):
        item = item.strip().rstrip(",")
        if not item:
            continue
        match = declaration.match(item)
        if not match:
            checker.fault(f"{path}: cannot parse port line '{item}'")
            continue
        direction, packed, msb, lsb, names = match.groups()
        for name in [n.strip() for n in names.split(",") if n.strip()]:
            if not re.fullmatch(r"[A-Za-z_]\w*", name):
                checker.fault(f"{path}: cannot parse port name '{name}'")
                continue
            if packed:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


def read_lpf(path, checker):
    """Return LOCATE, IOBUF and FREQUENCY statements as lists of (object, value, line number)."""
    locates = []
    iobufs = []
    frequencies = []
    locate = re.compile(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"$')
    iobuf = re.compile(r'IOBUF\s+PORT\s+"([^"]+)"((?:\s+\w+=\w+)+)$')
    frequency = re.compile(r'FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+(\d+(?:\.\d+)?)\s+MHz$')
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        if not line.endswith(";"):
            checker.fault(f"{path.name}:{number}: statement does not end with ';'")
            continue
        statement = line[:-1].strip()
        if match := locate.match(statement):
            locates.append((match.group(1), match.group(2), number))
        elif match := iobuf.match(statement):
            attributes = dict(pair.split("=") for pair in match.group(2).split())
            iobufs.append((match.group(1), attributes, number))
        elif match := frequency.match(statement):
            frequencies.append(((match.group(1), match.group(2)), float(match.group(3)), number))
        else:
            checker.fault(f"{path.name}:{number}: unparsed statement '{statement}'")
    return locates, iobufs, frequencies


def check_frequencies(frequencies, table, ports, checker):
    """Every FREQUENCY line sets one row of the clock table, and every row with an LPF object has its line."""
    rows = {row["lpf"]: (clock, row["mhz"]) for clock, row in table.items() if row["lpf"]}
    seen = set()
    for (kind, name), mhz, number in frequencies:
        if (kind, name) in seen:
            checker.fault(f"line {number}: second FREQUENCY for {kind} {name}")
        seen.add((kind, name))
        if kind == "PORT" and name not in ports:
            checker.fault(f"line {number}: FREQUENCY for unknown port {name}")
        if (kind, name) not in rows:
            checker.fault(f"line {number}: FREQUENCY {kind} {name} sets no clock of the clock table")
            continue
        clock, required = rows[(kind, name)]
        if abs(mhz - required) > 0.005:
            checker.fault(f"line {number}: FREQUENCY {kind} {name} is {mhz:g} MHz, "
                          f"the clock table requires {required:g} MHz for {clock}")
    for (kind, name), (clock, required) in sorted(rows.items()):
        if (kind, name) not in seen:
            checker.fault(f"clock {clock} has no FREQUENCY {kind} \"{name}\" {required:g} MHz line")


def read_package(path, checker):
    """Return {pin: (bank, row, col, pio, function)} for the package."""
    database = json.loads(path.read_text())
    metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    pins = {}
    for pin, site in database["packages"][PACKAGE].items():
        meta = metadata.get((site["row"], site["col"], site["pio"]))
        if meta is None:
            checker.fault(f"{path.name}: pin {pin} has no PIO metadata")
            continue
        pins[pin] = (meta["bank"], site["row"], site["col"], site["pio"], meta.get("function", ""))
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lpf", type=Path, default=DEFAULT_LPF)
    parser.add_argument("--top", type=Path, default=DEFAULT_TOP)
    parser.add_argument("--iodb", type=Path, default=DEFAULT_IODB)
    parser.add_argument("--clock-table", type=Path, default=TABLE)
    args = parser.parse_args()
    checker = Checker()

    for path in (args.lpf, args.top, args.iodb, args.clock_table):
        if not path.is_file():
            print(f"FAIL missing input {path}")
            return 2

    print(f"Reading ports from {args.top}")
    ports = read_ports(args.top, checker)
    print(f"  {len(ports)} port bits")
    print(f"Reading constraints from {args.lpf}")
    locates, iobufs, frequencies = read_lpf(args.lpf, checker)
    print(f"  {len(locates)} LOCATE, {len(iobufs)} IOBUF and {len(frequencies)} FREQUENCY statements")
    print(f"Reading clock targets from {args.clock_table}")
    try:
        table = read_table(args.clock_table)
    except TableError as error:
        print(f"FAIL {error}")
        return 2
    print(f"  {len(table)} clocks")
    print(f"Reading {PACKAGE} pins from {args.iodb}")
    pins = read_package(args.iodb, checker)
    print(f"  {len(pins)} package pins")
    if not ports or not pins:
        checker.fault("nothing to check")

    # Match statements to ports
    print("Checking every port bit has one LOCATE and an IO_TYPE")
    site_of = defaultdict(list)
    for port, site, number in locates:
        if port not in ports:
            checker.fault(f"line {number}: LOCATE for unknown port {port}")
        site_of[port].append(site)
    io_type = {}
    attributes_of = {}
    for port, attributes, number in iobufs:
        if port not in ports:
            checker.fault(f"line {number}: IOBUF for unknown port {port}")
            continue
        if port in attributes_of:
            checker.fault(f"line {number}: second IOBUF for {port}")
        attributes_of[port] = attributes
        if "IO_TYPE" in attributes:
            io_type[port] = attributes["IO_TYPE"]
    for port in ports:
        if len(site_of[port]) != 1:
            checker.fault(f"{port} has {len(site_of[port])} LOCATE statements")
        if port not in io_type:
            checker.fault(f"{port} has no IO_TYPE")
        elif io_type[port] not in VCCIO:
            checker.fault(f"{port} has unsupported IO_TYPE {io_type[port]}")

    print("Checking every FREQUENCY line against the clock table")
    check_frequencies(frequencies, table, ports, checker)

    # Check each pin
    print("Checking pins, pairs and pin functions")
    owner = {}
    bank_ports = defaultdict(list)
    bank_voltages = defaultdict(set)
    bank_pins = defaultdict(int)
    for port in sorted(ports):
        if len(site_of[port]) != 1:
            continue
        pin = site_of[port][0]
        if pin not in pins:
            checker.fault(f"{port}: pin {pin} does not exist in {PACKAGE}")
            continue
        bank, row, col, pio, function = pins[pin]
        kind = io_type.get(port)
        used = [pin]

        if kind in DIFFERENTIAL:
            if pio not in COMPLEMENT:
                checker.fault(f"{port}: {kind} on {pin} (PIO {pio}) is not the true pin of a pair")
            else:
                partner = [p for p, v in pins.items() if v[1:4] == (row, col, COMPLEMENT[pio])]
                if not partner:
                    checker.fault(f"{port}: pin {pin} has no complement pin in {PACKAGE}")
                used += partner
            if ports[port] != "input":
                if pio != "A":
                    checker.fault(f"{port}: LVDS output on {pin} (PIO {pio}) is not the A pin of an A/B pair")
                if bank not in LVDS_OUTPUT_BANKS:
                    checker.fault(f"{port}: LVDS output on {pin} in bank {bank}, which has no LVDS output")

        if port in PLL_INPUT_PORTS and not re.fullmatch(r"\w+_GPLL\d+T_IN", function):
            checker.fault(f"{port}: pin {pin} is not a PLL input (function '{function}')")
        if port in PCLK_PORTS and not function.startswith("PCLKT"):
            checker.fault(f"{port}: pin {pin} is not a PCLK input (function '{function}')")
        if bank in FREE_BANKS:
            checker.fault(f"{port}: pin {pin} is in bank {bank}, which must stay free")

        for used_pin in used:
            if used_pin in owner:
                checker.fault(f"{port}: pin {used_pin} is already used by {owner[used_pin]}")
            else:
                owner[used_pin] = port
        bank_ports[bank].append(port)
        bank_pins[bank] += len(used)
        if kind in VCCIO:
            bank_voltages[bank].add((VCCIO[kind], kind))

    # Check bank voltages
    print("Checking bank voltages")
    for bank, standards in sorted(bank_voltages.items()):
        voltages = {voltage for voltage, _ in standards}
        if len(voltages) > 1:
            names = ", ".join(sorted(f"{kind} ({voltage} V)" for voltage, kind in standards))
            checker.fault(f"bank {bank} mixes VCCIO levels: {names}")

    # Summarize
    bank_sizes = defaultdict(int)
    for bank, *_ in pins.values():
        bank_sizes[bank] += 1
    print()
    print(f"{'Bank':>4}  {'Ports':>5}  {'Pins':>4}  {'Of':>4}  {'VCCIO':>6}  Standards")
    for bank in sorted(bank_sizes):
        standards = sorted({kind for _, kind in bank_voltages.get(bank, set())})
        voltages = sorted({voltage for voltage, _ in bank_voltages.get(bank, set())})
        print(f"{bank:>4}  {len(bank_ports[bank]):>5}  {bank_pins[bank]:>4}  {bank_sizes[bank]:>4}  "
              f"{'/'.join(voltages) or '-':>6}  {', '.join(standards) or '-'}")
    total_pins = sum(bank_pins.values())
    print(f"{'All':>4}  {sum(len(v) for v in bank_ports.values()):>5}  {total_pins:>4}  {len(pins):>4}")
    print()

    if checker.faults:
        print(f"FAIL {len(checker.faults)} faults")
        return 1
    print("PASS pin plan")
    return 0


if __name__ == "__main__":
    sys.exit(main())
