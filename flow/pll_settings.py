#!/usr/bin/env python3
"""PLL and divider settings against the clock table"""

import argparse
import json
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from clock_targets import (REFERENCES, TABLE, TOLERANCE_MHZ, TableError,  # noqa: E402
                           read_references, read_table, short_name)

# ECP5 and ECP5-5G Family Data Sheet, "sysCLOCK PLL Timing"
INPUT_MHZ = (8.0, 400.0)
OUTPUT_MHZ = (3.125, 400.0)
VCO_MHZ = (400.0, 800.0)

# Phase detector limits of the Project Trellis PLL calculator (ecppll), not checked against the data sheet
PFD_MHZ = (3.125, 400.0)

DIVIDERS = range(1, 129)
PLL_OUTPUTS = ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3")
CLKDIVF_RATIOS = {"2.0": 2.0, "3.5": 3.5}

# Output ports of the clock cells, which a black box may list without directions
CELL_OUTPUTS = {
    "EHXPLLL": {"CLKOP", "CLKOS", "CLKOS2", "CLKOS3", "LOCK", "INTLOCK", "REFCLK", "CLKINTFB"},
    "CLKDIVF": {"CDIVX"},
    "ECLKSYNCB": {"ECLKO"},
}


class NetlistError(ValueError):
    pass


def say(message):
    print(f"pll_settings: {message}", flush=True)


def parameter(cell, name):
    """A cell parameter as an int or a string, or None when the cell does not set it."""
    value = cell.get("parameters", {}).get(name)
    if value is None or isinstance(value, int):
        return value
    text = str(value)
    if text and set(text) <= {"0", "1"}:
        return int(text, 2)
    if text and set(text) <= set("01xz"):
        raise NetlistError(f"parameter {name} is the undefined value {text}")
    # Yosys marks a string made of binary digits with one trailing space
    return text[:-1] if text.endswith(" ") and set(text[:-1]) <= {"0", "1"} else text


def in_range(mhz, limits):
    return limits[0] - 1e-9 <= mhz <= limits[1] + 1e-9


def top_module(document):
    modules = document.get("modules")
    if not isinstance(modules, dict) or not modules:
        raise NetlistError("the netlist holds no module")
    tops = []
    for name, module in modules.items():
        mark = module.get("attributes", {}).get("top", 0)
        if (int(mark, 2) if isinstance(mark, str) and mark and set(mark) <= {"0", "1"} else mark):
            tops.append(name)
    if len(tops) != 1:
        raise NetlistError(f"the netlist must mark exactly one top module, it marks {len(tops)}")
    return tops[0], modules


class Clocking:
    """Drivers, loads and names of the top module's bits, and the clock cells that drive them."""

    def __init__(self, module):
        self.cells = module.get("cells", {})
        self.ports = module.get("ports", {})
        self.drivers = {}
        self.loads = set()
        self.names = defaultdict(list)
        self.bit_of = {}

        # Map the ports
        for port, info in self.ports.items():
            for bit in info.get("bits", []):
                if not isinstance(bit, int):
                    continue
                if info.get("direction") == "input":
                    self.drivers[bit] = ("port", port, None)
                else:
                    self.loads.add(bit)

        # Map the cell pins
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            outputs = CELL_OUTPUTS.get(cell.get("type"), set())
            for pin, bits in cell.get("connections", {}).items():
                output = pin in outputs or directions.get(pin) == "output"
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if output:
                        self.drivers[bit] = ("cell", name, pin)
                    else:
                        self.loads.add(bit)

        # Name every bit as nextpnr does
        for name, net in module.get("netnames", {}).items():
            bits = net.get("bits", [])
            offset = net.get("offset", 0)
            for index, bit in enumerate(bits):
                if not isinstance(bit, int):
                    continue
                if len(bits) == 1:
                    label = name
                else:
                    position = offset + (len(bits) - 1 - index if net.get("upto") else index)
                    label = f"{name}[{position}]"
                self.names[bit].append(label)
                self.bit_of[label] = bit

    def of_type(self, kind):
        return sorted(name for name, cell in self.cells.items() if cell.get("type") == kind)

    def pin_bit(self, cell_name, pin):
        bits = self.cells[cell_name].get("connections", {}).get(pin, [])
        return bits[0] if len(bits) == 1 and isinstance(bits[0], int) else None


class Check:
    def __init__(self, clocking, references):
        self.clocking = clocking
        self.references = references
        self.failures = []
        self.made = {}
        self.reference_used = set()

    def fail(self, text):
        self.failures.append(text)
        print(f"  FAIL {text}", flush=True)

    def reference_of(self, bit):
        """The reference port that drives a bit, or None."""
        driver = self.clocking.drivers.get(bit)
        if driver and driver[0] == "port" and driver[1] in self.references:
            return driver[1]
        return None

    def settings(self, name, cell, names):
        values = {}
        for key in names:
            try:
                values[key] = parameter(cell, key)
            except NetlistError as error:
                self.fail(f"{name}: {error}")
                values[key] = None
        return values

    def divider(self, name, key, value):
        if value is None:
            self.fail(f"{name}: {key} is not set, and the check takes no default")
            return False
        if not isinstance(value, int) or value not in DIVIDERS:
            self.fail(f"{name}: {key} {value} is outside 1 to 128")
            return False
        return True

    def pll(self, name):
        cell = self.clocking.cells[name]
        keys = ["CLKI_DIV", "CLKFB_DIV", "FEEDBK_PATH"]
        for output in PLL_OUTPUTS:
            keys += [f"{output}_DIV", f"{output}_ENABLE"]
        values = self.settings(name, cell, keys)

        # Trace the reference
        clki = self.clocking.pin_bit(name, "CLKI")
        port = self.reference_of(clki) if clki is not None else None
        if port is None:
            driver = self.clocking.drivers.get(clki) if clki is not None else None
            self.fail(f"{name}: CLKI is driven by {describe(driver)}, not by a port of the reference table")
            return
        self.reference_used.add(port)
        f_in = self.references[port]

        # Check the feedback path
        if values["FEEDBK_PATH"] != "CLKOP":
            self.fail(f"{name}: FEEDBK_PATH is {values['FEEDBK_PATH']}, the check knows only CLKOP")
            return
        clkfb = self.clocking.pin_bit(name, "CLKFB")
        if clkfb is None or self.clocking.drivers.get(clkfb) != ("cell", name, "CLKOP"):
            driver = self.clocking.drivers.get(clkfb) if clkfb is not None else None
            self.fail(f"{name}: CLKFB is driven by {describe(driver)}, not by its own CLKOP")
            return
        if not all(self.divider(name, key, values[key]) for key in ("CLKI_DIV", "CLKFB_DIV", "CLKOP_DIV")):
            return

        # Derive the loop frequencies
        f_pfd = f_in / values["CLKI_DIV"]
        f_clkop = f_pfd * values["CLKFB_DIV"]
        f_vco = f_clkop * values["CLKOP_DIV"]
        say(f"{name}: {port} {f_in:.2f} MHz, PFD {f_pfd:.3f} MHz, VCO {f_vco:.2f} MHz")
        for label, mhz, limits in (("input", f_in, INPUT_MHZ), ("PFD", f_pfd, PFD_MHZ), ("VCO", f_vco, VCO_MHZ)):
            if not in_range(mhz, limits):
                self.fail(f"{name}: {label} {mhz:.3f} MHz is outside {limits[0]:g} to {limits[1]:g} MHz")

        # Derive every output in use
        for output in PLL_OUTPUTS:
            bit = self.clocking.pin_bit(name, output)
            if bit is None or (bit not in self.clocking.loads and output != "CLKOP"):
                continue
            enable = values[f"{output}_ENABLE"]
            if enable != "ENABLED":
                self.fail(f"{name}: {output} drives {net_label(self.clocking, bit)} but {output}_ENABLE "
                          f"is {enable if enable is not None else 'not set'}")
                continue
            if not self.divider(name, f"{output}_DIV", values[f"{output}_DIV"]):
                continue
            mhz = f_vco / values[f"{output}_DIV"]
            say(f"  {output} {mhz:.3f} MHz on {net_label(self.clocking, bit)}")
            if not in_range(mhz, OUTPUT_MHZ):
                self.fail(f"{name}: {output} {mhz:.3f} MHz is outside {OUTPUT_MHZ[0]:g} to {OUTPUT_MHZ[1]:g} MHz")
            self.made[bit] = (mhz, f"{name} {output}")

    def source(self, bit, seen=()):
        """Frequency and maker of a clock bit, traced through edge clock buffers."""
        if bit in self.made:
            return self.made[bit]
        driver = self.clocking.drivers.get(bit)
        if not driver or driver[0] != "cell" or bit in seen:
            return None
        _, name, pin = driver
        cell = self.clocking.cells[name]
        kind = cell.get("type")
        if kind == "ECLKSYNCB" and pin == "ECLKO":
            upstream = self.clocking.pin_bit(name, "ECLKI")
            found = self.source(upstream, seen + (bit,)) if upstream is not None else None
            return (found[0], f"{found[1]}, {name}") if found else None
        return None

    def clkdivf(self, name):
        cell = self.clocking.cells[name]
        try:
            ratio = parameter(cell, "DIV")
        except NetlistError as error:
            self.fail(f"{name}: {error}")
            return
        if str(ratio) not in CLKDIVF_RATIOS:
            self.fail(f"{name}: DIV {ratio} is neither 2.0 nor 3.5")
            return
        clki = self.clocking.pin_bit(name, "CLKI")
        found = self.source(clki) if clki is not None else None
        if not found:
            driver = self.clocking.drivers.get(clki) if clki is not None else None
            self.fail(f"{name}: CLKI is driven by {describe(driver)}, which no PLL output reaches")
            return
        output = self.clocking.pin_bit(name, "CDIVX")
        mhz = found[0] / CLKDIVF_RATIOS[str(ratio)]
        say(f"{name}: {found[0]:.3f} MHz / {ratio}, CDIVX {mhz:.3f} MHz on {net_label(self.clocking, output)}")
        if output is not None:
            self.made[output] = (mhz, f"{found[1]}, {name} / {ratio}")

    def table_clock(self, clock, row):
        name = short_name(clock)
        bit = self.clocking.bit_of.get(name)
        if bit is None:
            self.fail(f"clock {clock} of the table names no net of the netlist ({name})")
            return
        driver = self.clocking.drivers.get(bit)
        lpf = row["lpf"]

        # Check a clock from a pin
        if driver and driver[0] == "port":
            if lpf != ("PORT", driver[1]):
                shown = " ".join(lpf) if lpf else "derived"
                self.fail(f"clock {clock} comes from pin {driver[1]}, but its LPF row is {shown}")
                return
            if driver[1] in self.references and abs(self.references[driver[1]] - row["mhz"]) > TOLERANCE_MHZ:
                self.fail(f"clock {clock} is the reference {driver[1]} at {self.references[driver[1]]:.2f} MHz, "
                          f"the table requires {row['mhz']:.2f} MHz")
                return
            say(f"{clock}: pin {driver[1]}, {row['mhz']:.2f} MHz by its LPF row")
            return

        # Check a clock that a PLL or divider makes
        found = self.source(bit)
        if not found:
            kind = self.clocking.cells[driver[1]].get("type") if driver else None
            if kind in CELL_OUTPUTS:
                self.fail(f"clock {clock} is driven by {describe(driver)}, whose frequency is not derived")
            else:
                self.fail(f"clock {clock} is driven by {describe(driver)}, neither a PLL output, "
                          "a divider nor a pin")
            return
        mhz, maker = found
        if abs(mhz - row["mhz"]) > TOLERANCE_MHZ:
            self.fail(f"clock {clock} runs at {mhz:.3f} MHz ({maker}), the table requires {row['mhz']:.2f} MHz")
            return
        if lpf and lpf[0] == "PORT":
            self.fail(f"clock {clock} is made by {maker}, but its LPF row names port {lpf[1]}")
            return
        if lpf and lpf[1] not in self.clocking.names[bit]:
            self.fail(f"clock {clock} is made by {maker}, but its LPF row names net {lpf[1]}, "
                      f"which is another net")
            return
        say(f"{clock}: {mhz:.3f} MHz from {maker}, as the table requires")


def describe(driver):
    if driver is None:
        return "nothing"
    if driver[0] == "port":
        return f"port {driver[1]}"
    return f"{driver[1]} {driver[2]}"


def net_label(clocking, bit):
    names = clocking.names.get(bit) if bit is not None else None
    if not names:
        return f"bit {bit}"
    return min(names, key=lambda name: (name.count("."), name.startswith("$"), len(name)))


def check(netlist, table, references):
    """Failures of a netlist's clock cells against the clock table and the reference table."""
    try:
        document = json.loads(Path(netlist).read_text())
    except (OSError, ValueError) as error:
        raise NetlistError(f"netlist {netlist} cannot be read: {error}")
    top, modules = top_module(document)
    clocking = Clocking(modules[top])
    checker = Check(clocking, references)

    # Refuse clock cells below the top level
    for name, module in sorted(modules.items()):
        if name == top:
            continue
        for cell_name, cell in sorted(module.get("cells", {}).items()):
            if cell.get("type") in CELL_OUTPUTS:
                checker.fail(f"{cell.get('type')} {cell_name} sits in module {name}, below the top level "
                             "that the check traces")

    plls = clocking.of_type("EHXPLLL")
    dividers = clocking.of_type("CLKDIVF")
    say(f"{top}: {len(plls)} EHXPLLL, {len(dividers)} CLKDIVF, {len(table)} table clocks")
    if not plls:
        checker.fail("the netlist has no EHXPLLL")
    for name in plls:
        checker.pll(name)
    for name in dividers:
        checker.clkdivf(name)

    # Check every reference port
    for port in sorted(references):
        if clocking.ports.get(port, {}).get("direction") != "input":
            checker.fail(f"reference {port} is not an input port of {top}")
        elif port not in checker.reference_used:
            checker.fail(f"reference {port} feeds no PLL")

    for clock, row in table.items():
        checker.table_clock(clock, row)
    return checker.failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--clock-table", type=Path, default=TABLE)
    parser.add_argument("--references", type=Path, default=REFERENCES)
    arguments = parser.parse_args()

    try:
        table = read_table(arguments.clock_table)
        references = read_references(arguments.references)
        say(f"reading {arguments.netlist}")
        failures = check(arguments.netlist, table, references)
    except (TableError, NetlistError) as error:
        say(f"cannot check: {error}")
        return 2
    if failures:
        say(f"{len(failures)} failures")
        return 1
    say(f"every clock of the table matches its PLL settings or its pin ({len(table)} clocks)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
