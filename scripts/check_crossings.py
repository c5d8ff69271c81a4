#!/usr/bin/env python3
# Clock crossing check on a Yosys JSON netlist

import argparse
import collections
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Combinational cells: each output and the inputs it depends on
COMBINATIONAL = {
    "LUT4": {"Z": ["A", "B", "C", "D"]},
    "PFUMX": {"Z": ["ALUT", "BLUT", "C0"]},
    "L6MUX21": {"Z": ["D0", "D1", "SD"]},
    "CCU2C": {"S0": ["A0", "B0", "C0", "D0", "CIN"],
              "S1": ["A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN"],
              "COUT": ["A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN"]},
    "$_TBUF_": {"Y": ["A", "E"]},
    "DELAYF": {"Z": ["A"], "CFLAG": ["LOADN", "MOVE", "DIRECTION"]},
}

# Clock sources and the clock primitives between them and the registers
CLOCK_OUTPUTS = {
    "EHXPLLL": ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3"),
    "CLKDIVF": ("CDIVX",),
    "ECLKSYNCB": ("ECLKO",),
}
CLOCK_INPUTS = {"EHXPLLL": ("CLKI", "CLKFB"), "CLKDIVF": ("CLKI",), "ECLKSYNCB": ("ECLKI",)}

# Pseudo domains of sources without a clock
PIN = -1
LOCK = -2
NO_CLOCK = -3

SCOPE_TYPE = re.compile(r"^([A-Za-z_][A-Za-z0-9_]*)")
FLOP_SUFFIX = re.compile(r"_TRELLIS_FF_Q(_\d+)?$")

# Library cells that own synchronizers, and the registers the crossing table names
CROSSING_OWNERS = ("cdc_fifo", "cdc_reset_bridge", "cdc_pulse", "cdc_handshake", "register_bridge")
CROSSING_CELLS = CROSSING_OWNERS + ("cdc_sync_bits", "tmr_reset_sync")
BIT_COUNT = re.compile(r"\.bit_count_reg\.copy\d(\[\d+\])?$")
BEACON = re.compile(r"(^|\.)beacon_reg\.copy\d(\[\d+\])?$")
REQUEST_CHECK = r"\.g_domain\[\d+\]\.request_intact"
HELD_WORDS = {
    "cdc_fifo": {"discard count": r"\.gen_discards\.discard_word_reg\.copy\d(\[\d+\])?"},
    "cdc_handshake": {"request word": r"\.g_request_group\[\d+\]\.request_word_reg\.copy\d(\[\d+\])?",
                      "answer word": r"\.answer_word_reg\.copy\d(\[\d+\])?"},
    "register_bridge": {"request word": r"\.request_(write|address|wdata|parity)(\[\d+\])?",
                        "answer word": r"\.g_domain\[\d+\]\.held_answer(\[\d+\])?"},
}


class CheckError(Exception):
    pass


def log(message):
    print(f"check_crossings: {message}", flush=True)


def is_blackbox(module):
    attributes = module.get("attributes", {})
    return str(attributes.get("blackbox", "0")).strip("0") == "1" \
        or str(attributes.get("whitebox", "0")).strip("0") == "1"


class Netlist:
    """The design flattened in memory, with bits renumbered across module ports."""

    def __init__(self, document, top):
        self.modules = document.get("modules", {})
        if not top:
            tops = [name for name, module in self.modules.items()
                    if str(module.get("attributes", {}).get("top", "0")).strip("0") == "1"]
            if len(tops) != 1:
                raise CheckError(f"cannot tell the top module (candidates: {tops}), give --top")
            top = tops[0]
        if top not in self.modules:
            raise CheckError(f"top module {top} is not in the netlist")
        self.top = top
        self.cells = {}
        self.scopes = {}
        self.netnames = {}
        self.fresh = 1 << 40
        self.ports = {}
        top_map = {}
        for name, port in self.modules[top].get("ports", {}).items():
            for index, bit in enumerate(port["bits"]):
                if not isinstance(bit, str):
                    top_map[bit] = bit
                    self.ports[bit] = (name if len(port["bits"]) == 1 else f"{name}[{index}]",
                                       port["direction"])
        self.alias = {}
        self.expand(top, "", top_map)
        self.join_aliases()

        self.drivers = {}
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) != "output":
                    continue
                for bit in bits:
                    if isinstance(bit, str):
                        continue
                    if bit in self.drivers:
                        raise CheckError(f"bit {bit} has two drivers: {self.drivers[bit][0]} and {name}")
                    self.drivers[bit] = (name, port)

    def hierarchical(self, cell_type):
        module = self.modules.get(cell_type)
        return module is not None and not is_blackbox(module) and "cells" in module

    def expand(self, module_name, path, bit_map):
        module = self.modules[module_name]

        def global_bit(bit):
            if isinstance(bit, str):
                return bit
            if bit not in bit_map:
                bit_map[bit] = self.fresh
                self.fresh += 1
            return bit_map[bit]

        for name, net in module.get("netnames", {}).items():
            self.netnames[path + name] = ([global_bit(bit) for bit in net["bits"]], int(net.get("offset", 0)))

        for name, cell in module.get("cells", {}).items():
            kind = cell["type"]
            if kind == "$scopeinfo":
                scope_module = cell.get("attributes", {}).get("module", "")
                match = SCOPE_TYPE.match(scope_module)
                self.scopes[path + name] = match.group(1) if match else scope_module
                continue
            connections = {port: [global_bit(bit) for bit in bits]
                           for port, bits in cell.get("connections", {}).items()}
            if self.hierarchical(kind):
                child = self.modules[kind]
                child_map = {}
                for port, info in child.get("ports", {}).items():
                    outer = connections.get(port, ["x"] * len(info["bits"]))
                    for inner_bit, outer_bit in zip(info["bits"], outer):
                        if isinstance(inner_bit, str):
                            # Carry a constant output bit out to the net it drives
                            if info.get("direction") != "input" and not isinstance(outer_bit, str):
                                self.join(outer_bit, inner_bit)
                            continue
                        # A bit that leaves a module on several port bits joins their outer nets
                        if inner_bit in child_map and child_map[inner_bit] != outer_bit:
                            self.join(child_map[inner_bit], outer_bit)
                        else:
                            child_map[inner_bit] = outer_bit
                match = SCOPE_TYPE.match(kind)
                self.scopes[path + name] = match.group(1) if match else kind
                self.expand(kind, path + name + ".", child_map)
            else:
                self.cells[path + name] = {
                    "type": kind,
                    "parameters": cell.get("parameters", {}),
                    "port_directions": cell.get("port_directions", {}),
                    "connections": connections,
                }

    def find(self, bit):
        while bit in self.alias:
            bit = self.alias[bit]
        return bit

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        if isinstance(first, str) and isinstance(second, str):
            raise CheckError(f"constants {first} and {second} are joined through a module port")
        if isinstance(first, str):
            first, second = second, first
        self.alias[first] = second

    def join_aliases(self):
        """Replace every joined bit by the one that represents its net."""
        if not self.alias:
            return
        for cell in self.cells.values():
            cell["connections"] = {port: [self.find(bit) for bit in bits]
                                   for port, bits in cell["connections"].items()}
        for name, (bits, offset) in self.netnames.items():
            self.netnames[name] = ([self.find(bit) for bit in bits], offset)
        self.ports = {self.find(bit): port for bit, port in self.ports.items()}

    def scope_chain(self, name):
        """Enclosing scopes of a cell or net name, outermost first, as (path, module type)."""
        chain = []
        parts = name.split(".")
        for count in range(1, len(parts) + 1):
            path = ".".join(parts[:count])
            if path in self.scopes:
                chain.append((path, self.scopes[path]))
        return chain


def pin_bits(cell, ports):
    for port in ports:
        for bit in cell["connections"].get(port, []):
            if not isinstance(bit, str):
                yield port, bit


def lut_inputs(cell):
    """LUT4 inputs that change the output, from its truth table."""
    text = str(cell["parameters"].get("INIT", ""))
    if not re.fullmatch(r"[01]{16}", text):
        return ["A", "B", "C", "D"]
    table = [int(text[15 - index]) for index in range(16)]
    used = []
    for position, port in enumerate(("A", "B", "C", "D")):
        if any(table[index] != table[index ^ (1 << position)] for index in range(16)):
            used.append(port)
    return used


def parameter_int(cell, name):
    text = str(cell["parameters"].get(name, "")).strip()
    try:
        return int(text, 2) if re.fullmatch(r"[01]+", text) else int(text)
    except ValueError:
        return None


def constant_zero(bits):
    return all(bit == "0" for bit in bits)


def read_table(path):
    """Clock pairs of the crossing table in the pin plan's "Clock crossings" section."""
    if not path.exists():
        raise CheckError(f"{path} not found")
    text = path.read_text()
    heading = re.search(r"^Clock crossings\n-+\n", text, re.M)
    if not heading:
        raise CheckError(f"{path} has no \"Clock crossings\" section")
    section = text[heading.end():]
    following = re.search(r"^\S.*\n[-=~]+\n", section, re.M)
    if following:
        section = section[:following.start()]
    table = re.search(r"^\.\. list-table::\n(?:   :.*\n)*\n((?:   .*\n|\n)+)", section, re.M)
    if not table:
        raise CheckError(f"{path}: the \"Clock crossings\" section has no crossing table")
    rows = re.split(r"^   \* - ", table.group(1), flags=re.M)[1:]
    pairs = {}
    for row in rows:
        cells = [re.sub(r"\s+", " ", cell).strip() for cell in re.split(r"^     - ", row, flags=re.M)]
        if len(cells) != 4:
            raise CheckError(f"{path}: crossing table row cannot be read: {row.strip()[:60]}")
        if cells[0] == "From":
            continue
        pair = (cells[0], cells[1])
        if pair in pairs:
            raise CheckError(f"{path}: clock pair {pair[0]} -> {pair[1]} is listed twice")
        if not re.fullmatch(r"\d+", cells[3]):
            raise CheckError(f"{path}: crossing count of {pair[0]} -> {pair[1]} is not a number: {cells[3]}")
        pairs[pair] = int(cells[3])
    if not pairs:
        raise CheckError(f"{path}: the crossing table has no rows")
    return pairs


class Crossings:
    def __init__(self, netlist, clock_names):
        self.netlist = netlist
        self.clock_names = clock_names
        self.errors = []
        self.domains = []
        self.domain_index = {}
        self.clock_cache = {}
        self.elements = []
        self.source_of_bit = {}
        self.cone_cache = {}
        self.interned = {}
        self.undriven = 0

    # Clock domains

    def bit_names(self, wanted):
        """Every net name of the wanted bits, with the bit index where the net is wider."""
        names = collections.defaultdict(list)
        for name, (bits, offset) in self.netlist.netnames.items():
            for index, bit in enumerate(bits):
                if bit in wanted:
                    names[bit].append(name if len(bits) == 1 else f"{name}[{index + offset}]")
        return names

    def trace_clock(self, bit):
        """The clock source that drives a clock pin, as (kind, bit)."""
        if isinstance(bit, str):
            raise CheckError(f"clock tied to constant {bit}")
        if bit in self.clock_cache:
            return self.clock_cache[bit]
        driver = self.netlist.drivers.get(bit)
        if driver is None:
            if bit in self.netlist.ports:
                result = ("pin", bit)
            else:
                raise CheckError("clock net has no driver")
        else:
            name, port = driver
            kind = self.netlist.cells[name]["type"]
            if port in CLOCK_OUTPUTS.get(kind, ()):
                result = (kind, bit)
            else:
                raise CheckError(f"clock comes from {kind} {name}.{port}, not from a clock source")
        self.clock_cache[bit] = result
        return result

    def name_domains(self, source_bits):
        names = self.bit_names(set(source_bits))
        for bit in source_bits:
            candidates = sorted(set(names.get(bit, [])))
            if bit in self.netlist.ports:
                candidates.append(self.netlist.ports[bit][0])
            listed = {clock for clock in self.clock_names
                      if any(name == clock or name.endswith("." + clock) for name in candidates)}
            if len(listed) > 1:
                raise CheckError(f"clock net {candidates[:4]} matches several clocks of the table: {sorted(listed)}")
            if listed:
                label = listed.pop()
            elif candidates:
                label = sorted(candidates, key=lambda name: (name.count("."), len(name), name))[0]
            else:
                label = f"clock bit {bit}"
            self.domain_index[bit] = len(self.domains)
            self.domains.append(label)

    # Sequential elements

    def add_element(self, cell_name, kind, clock_pin, pins, outputs, label):
        self.elements.append({"cell": cell_name, "kind": kind, "clock_pin": clock_pin,
                              "pins": pins, "outputs": outputs, "label": label})

    def collect(self):
        """Sequential elements with their clock, data pins and outputs."""
        netlist = self.netlist
        unknown = collections.Counter()
        for name, cell in netlist.cells.items():
            kind = cell["type"]
            connections = cell["connections"]
            if kind == "TRELLIS_FF":
                self.add_element(name, kind, connections.get("CLK", ["x"])[0],
                                 [port for port in ("DI", "CE", "LSR", "M") if port in connections],
                                 ["Q"], None)
            elif kind == "DP16KD" and 36 in (parameter_int(cell, "DATA_WIDTH_A"), parameter_int(cell, "DATA_WIDTH_B")):
                # In the 36-bit mode port A writes all 36 bits and port B reads them
                self.add_element(name, kind, connections.get("CLKA", ["x"])[0],
                                 [port for port in connections
                                  if re.fullmatch(r"(ADA\d+|DI[AB]\d+|CEA|OCEA|WEA|CSA\d|RSTA)", port)],
                                 [], {"port": "A", "writes": True, "reads": False})
                self.add_element(name, kind, connections.get("CLKB", ["x"])[0],
                                 [port for port in connections
                                  if re.fullmatch(r"(ADB\d+|CEB|OCEB|WEB|CSB\d|RSTB)", port)],
                                 [port for port in connections if re.fullmatch(r"DO[AB]\d+", port)],
                                 {"port": "B", "writes": False, "reads": True})
            elif kind == "DP16KD":
                for side in "AB":
                    used = any(not isinstance(bit, str) for port in connections if port.startswith(f"DO{side}")
                               for bit in connections[port])
                    writes = not constant_zero(connections.get(f"WE{side}", ["0"]))
                    if not used and not writes:
                        continue
                    pins = [port for port in connections
                            if re.fullmatch(rf"(AD{side}\d+|DI{side}\d+|CE{side}|OCE{side}|WE{side}|CS{side}\d|RST{side})", port)]
                    self.add_element(name, kind, connections.get(f"CLK{side}", ["x"])[0], pins,
                                     [port for port in connections if port.startswith(f"DO{side}")],
                                     {"port": side, "writes": writes, "reads": used})
            elif kind == "PDPW16KD":
                self.add_element(name, kind, connections.get("CLKW", ["x"])[0],
                                 [port for port in connections if re.fullmatch(r"(ADW\d+|DI\d+|CEW|CSW\d|BE\d)", port)],
                                 [], {"port": "W", "writes": True, "reads": False})
                self.add_element(name, kind, connections.get("CLKR", ["x"])[0],
                                 [port for port in connections if re.fullmatch(r"(ADR\d+|CER|OCER|CSR\d|RST)", port)],
                                 [port for port in connections if re.fullmatch(r"DO\d+", port)],
                                 {"port": "R", "writes": False, "reads": True})
            elif kind == "TRELLIS_DPR16X4":
                self.add_element(name, kind, connections.get("WCK", ["x"])[0],
                                 [port for port in ("DI", "WAD", "WRE") if port in connections], [],
                                 {"port": "W", "writes": True, "reads": False})
            elif kind in ("IDDRX1F", "IDDRX2F"):
                self.add_element(name, kind, connections.get("SCLK", ["x"])[0],
                                 [port for port in ("D", "RST", "ALIGNWD") if port in connections],
                                 [port for port in ("Q0", "Q1", "Q2", "Q3") if port in connections], None)
            elif kind == "ODDRX1F":
                self.add_element(name, kind, connections.get("SCLK", ["x"])[0],
                                 [port for port in ("D0", "D1", "RST") if port in connections], [], None)
            elif kind in ("CLKDIVF", "ECLKSYNCB"):
                output = CLOCK_OUTPUTS[kind][0]
                controls = {"CLKDIVF": ("RST", "ALIGNWD"), "ECLKSYNCB": ("STOP",)}[kind]
                self.add_element(name, kind, connections.get(output, ["x"])[0],
                                 [port for port in controls if port in connections], [], None)
            elif kind == "EHXPLLL":
                driven = [port for port, bits in connections.items()
                          if cell["port_directions"].get(port) == "input" and port not in CLOCK_INPUTS[kind]
                          and any(not isinstance(bit, str) for bit in bits)]
                if driven:
                    self.errors.append(f"{name}: PLL control inputs driven by logic are not handled: {driven}")
            elif kind == "MULT18X18D":
                registered = [key for key, value in cell["parameters"].items()
                              if key.startswith("REG_") and key.endswith("_CLK") and str(value).strip() != "NONE"]
                if registered:
                    self.errors.append(f"{name}: registered multiplier stages are not handled: {registered}")
            elif kind not in COMBINATIONAL:
                unknown[kind] += 1
        for kind, count in sorted(unknown.items()):
            self.errors.append(f"unknown cell type {kind} ({count} cells)")

        # Find the clock source of every element
        sources = set()
        for element in self.elements:
            try:
                element["source"] = self.trace_clock(element["clock_pin"])[1]
                sources.add(element["source"])
            except CheckError as error:
                element["source"] = None
                self.errors.append(f"{element['cell']} ({element['kind']}): {error}")
        self.name_domains(sorted(sources))
        for element in self.elements:
            element["domain"] = self.domain_index.get(element["source"])

        # Map each output bit to the element that drives it
        for number, element in enumerate(self.elements):
            cell = self.netlist.cells[element["cell"]]
            for port in element["outputs"]:
                for bit in cell["connections"].get(port, []):
                    if not isinstance(bit, str):
                        self.source_of_bit[bit] = number
        self.lut_rams = collections.defaultdict(list)
        for number, element in enumerate(self.elements):
            if element["kind"] == "TRELLIS_DPR16X4":
                self.lut_rams[element["cell"]].append(number)

    # Combinational fan-in

    def intern(self, values):
        key = frozenset(values)
        return self.interned.setdefault(key, key)

    def cell_inputs(self, name, port):
        """Input pins behind a combinational output, or None when the cell is not combinational."""
        cell = self.netlist.cells[name]
        kind = cell["type"]
        if kind == "LUT4":
            return lut_inputs(cell)
        if kind in COMBINATIONAL:
            return COMBINATIONAL[kind].get(port, [])
        if kind == "MULT18X18D":
            return [pin for pin, direction in cell["port_directions"].items()
                    if direction == "input" and not re.match(r"^(CLK|CE|RST)\d", pin)]
        if kind == "TRELLIS_DPR16X4" and port == "DO":
            return ["RAD"]
        return None

    def step_back(self, bit):
        """Sources of one bit: ('element', n), ('pin', name), ('lock', name), or ('cell', name, port)."""
        if isinstance(bit, str):
            return []
        if bit in self.source_of_bit:
            return [("element", self.source_of_bit[bit])]

        # Take an input or bidirectional pad as the source, also where an output buffer drives it
        if bit in self.netlist.ports and self.netlist.ports[bit][1] != "output":
            return [("pin", self.netlist.ports[bit][0])]
        driver = self.netlist.drivers.get(bit)
        if driver is None:
            self.undriven += 1
            return []
        name, port = driver
        kind = self.netlist.cells[name]["type"]
        if kind == "EHXPLLL" and port == "LOCK":
            return [("lock", name)]
        if kind in CLOCK_OUTPUTS and port in CLOCK_OUTPUTS[kind]:
            raise CheckError(f"clock {name}.{port} is read as data")
        inputs = self.cell_inputs(name, port)
        if inputs is None:
            raise CheckError(f"{kind} {name}.{port} cannot be traced")
        found = [("cell", name, port)]
        if kind == "TRELLIS_DPR16X4":
            found += [("element", number) for number in self.lut_rams[name]]
        return found

    def cone(self, bit):
        """Domains of the sources in the combinational fan-in of a bit, memoized."""
        if isinstance(bit, str):
            return self.intern(())
        if bit in self.cone_cache:
            return self.cone_cache[bit]
        stack = [(bit, False)]
        active = set()
        while stack:
            current, expanded = stack.pop()
            if current in self.cone_cache:
                continue
            inputs = self.fanin_bits(current)
            if not expanded:
                if current in active:
                    raise CheckError(f"combinational loop through bit {current}")
                active.add(current)
                stack.append((current, True))
                for _domain, next_bit in inputs:
                    if next_bit is not None and next_bit not in self.cone_cache:
                        if next_bit in active:
                            raise CheckError(f"combinational loop through {self.describe_bit(next_bit)}")
                        stack.append((next_bit, False))
                continue
            domains = set()
            for domain, next_bit in inputs:
                if next_bit is None:
                    domains.add(domain)
                else:
                    domains |= self.cone_cache[next_bit]
            self.cone_cache[current] = self.intern(domains)
            active.discard(current)
        return self.cone_cache[bit]

    def fanin_bits(self, bit):
        """One step back: (domain, None) for a source, (None, bit) for a bit to follow."""
        result = []
        for item in self.step_back(bit):
            if item[0] == "element":
                domain = self.elements[item[1]]["domain"]
                result.append((NO_CLOCK if domain is None else domain, None))
            elif item[0] == "pin":
                result.append((PIN, None))
            elif item[0] == "lock":
                result.append((LOCK, None))
            else:
                _, name, port = item
                cell = self.netlist.cells[name]
                for _pin, next_bit in pin_bits(cell, self.cell_inputs(name, port)):
                    result.append((None, next_bit))
        return result

    def sources(self, bits):
        """Every source element, pin and lock in the fan-in of the given bits."""
        found = set()
        seen = set()
        stack = [bit for bit in bits if not isinstance(bit, str)]
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            for item in self.step_back(bit):
                if item[0] == "cell":
                    _, name, port = item
                    cell = self.netlist.cells[name]
                    stack.extend(next_bit for _pin, next_bit in pin_bits(cell, self.cell_inputs(name, port)))
                else:
                    found.add(item)
        return found

    def describe_bit(self, bit):
        driver = self.netlist.drivers.get(bit)
        return f"{driver[0]}.{driver[1]}" if driver else f"bit {bit}"


class Classifier:
    """Names the kind of each crossing from the library cells around its two ends."""

    def __init__(self, crossings):
        self.netlist = crossings.netlist
        self.first_stage = {}
        self.second_stage = {}
        self.reset_chain = {}

        # Find the stages of every synchronizer by its chain names
        for path, kind in self.netlist.scopes.items():
            if kind in ("cdc_sync_bits", "tmr_reset_sync"):
                for copy in range(3):
                    net = self.netlist.netnames.get(f"{path}.chain{copy}")
                    if net is None:
                        crossings.errors.append(f"{kind} {path} has no chain{copy} in the netlist")
                        continue
                    bits = net[0]
                    if kind == "tmr_reset_sync":
                        self.reset_chain.update((bit, path) for bit in bits)
                        continue
                    half = len(bits) // 2
                    self.first_stage.update((bit, path) for bit in bits[:half])
                    self.second_stage.update((bit, path) for bit in bits[half:])

    def q_bit(self, element):
        bits = self.netlist.cells[element["cell"]]["connections"].get("Q", [])
        return bits[0] if bits and not isinstance(bits[0], str) else None

    def library_cell(self, name, kinds, outermost=False):
        """Enclosing scope of one of the given module types, the innermost unless asked."""
        chain = [(path, kind) for path, kind in self.netlist.scope_chain(name) if kind in kinds]
        if not chain:
            return None, None
        return chain[0] if outermost else chain[-1]

    def crossing_cell(self, name):
        """Outermost crossing cell around a name, down to the domain's own part of a register bridge."""
        path, kind = self.library_cell(name, CROSSING_CELLS, outermost=True)
        if kind == "register_bridge":
            match = re.match(re.escape(path) + r"\.g_domain\[\d+\]", name)
            if match:
                return match.group(0)
        return path

    def classify(self, endpoint, pin, source, own_sources):
        """Kind and crossing instance of one crossing, or (None, None) when nothing allows it.

        own_sources is called for the same-domain registers in the endpoint's fan-in, only
        where a held word needs its synchronized flag.
        """
        kind = endpoint["kind"]
        name = source["name"]

        # First stages of the library synchronizers
        if kind == "TRELLIS_FF":
            bit = self.q_bit(endpoint)
            if pin == "DI" and bit in self.first_stage:
                _, owner = self.library_cell(self.first_stage[bit], CROSSING_OWNERS)
                label = f"cdc_sync_bits in {owner}" if owner else "cdc_sync_bits"
                return label, self.crossing_cell(self.first_stage[bit])
            if pin == "LSR" and bit in self.reset_chain:
                return "tmr_reset_sync set", self.reset_chain[bit]

            # Exception of the crossing table
            if BIT_COUNT.search(endpoint["name"]) and BEACON.search(name):
                return "beacon number (exception)", name.rsplit(".copy", 1)[0]
        # Gearbox reset and edge clock stop, each from a copy of its sequencer output register
        restart, _ = self.library_cell(name, ("eclk_restart",))
        if restart and kind in ("IDDRX2F", "CLKDIVF") and pin == "RST" \
                and re.fullmatch(re.escape(restart) + r"\.divider_reset_reg\.copy\d", name):
            return "gearbox reset (exception)", restart + ".divider_reset_reg"
        if restart and kind == "ECLKSYNCB" and pin == "STOP" \
                and re.fullmatch(re.escape(restart) + r"\.stop_reg\.copy\d", name):
            return "edge clock stop", restart + ".stop_reg"

        # Memory of an asynchronous FIFO, read in the read domain
        if source["kind"] in ("TRELLIS_DPR16X4", "DP16KD", "PDPW16KD"):
            fifo, _ = self.library_cell(source["cell"], ("cdc_fifo",))
            if fifo and (source["kind"] == "TRELLIS_DPR16X4" or endpoint["cell"] == source["cell"]):
                return "cdc_fifo array", fifo
            return None, None

        # Held words of a handshake, taken under a synchronized flag of the same crossing
        path, owner = self.library_cell(name, tuple(HELD_WORDS))
        if owner is None:
            return None, None
        words = HELD_WORDS[owner]
        if owner == "register_bridge" and re.fullmatch(re.escape(path) + REQUEST_CHECK, endpoint["name"]) \
                and re.fullmatch(re.escape(path) + words["request word"], name):
            return "register_bridge request check", endpoint["name"].rsplit(".", 1)[0]
        label = next((word for word, pattern in words.items()
                      if re.fullmatch(re.escape(path) + pattern, name)), None)
        if label is None:
            return None, None

        # Take the flag from the source's own domain part of a register bridge
        scope = self.crossing_cell(name) if owner == "register_bridge" else path
        flags = sorted(self.second_stage[bit] for bit in own_sources() if bit in self.second_stage)
        flags = [flag for flag in flags if flag.startswith(scope + ".")]
        if not flags:
            return None, None
        return f"{owner} {label}", self.crossing_cell(flags[0])


def pair_name(pair):
    return f"{pair[0]} -> {pair[1]}"


def compress(names):
    """Register names with their bit indices gathered, as in request_address[0-15]."""
    groups = collections.defaultdict(list)
    for name in names:
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        if match:
            groups[match.group(1)].append(int(match.group(2)))
        else:
            groups[name] = []
    parts = []
    for base, indices in sorted(groups.items()):
        if not indices:
            parts.append(base)
            continue
        indices.sort()
        ranges = []
        start = previous = indices[0]
        for index in indices[1:] + [None]:
            if index is not None and index == previous + 1:
                previous = index
                continue
            ranges.append(str(start) if start == previous else f"{start}-{previous}")
            if index is not None:
                start = previous = index
        parts.append(f"{base}[{','.join(ranges)}]")
    return ", ".join(parts)


def element_name(netlist, element, names):
    """Register name of a flip-flop, or the cell and port of any other element."""
    if element["kind"] != "TRELLIS_FF":
        label = element["label"]
        return element["cell"] + (f" port {label['port']}" if label else "")
    q = netlist.cells[element["cell"]]["connections"].get("Q", ["x"])[0]
    base = FLOP_SUFFIX.sub("", element["cell"])
    if base in netlist.netnames and q in netlist.netnames[base][0]:
        bits, offset = netlist.netnames[base]
        return base if len(bits) == 1 else f"{base}[{bits.index(q) + offset}]"
    candidates = [name for name in names.get(q, []) if "$" not in name and "_TRELLIS_FF_" not in name
                  and "_LUT4_" not in name]
    if candidates:
        return sorted(candidates, key=lambda name: (name.count("."), len(name), name))[0]
    return element["cell"]


def read_pairs(arguments):
    """Allowed clock pairs with the crossing count of each, None where none is given."""
    if arguments.pair:
        table = {}
        for text in arguments.pair:
            source, separator, destination = text.partition(":")
            if not separator or not source or not destination:
                raise CheckError(f"expected FROM:TO, got {text}")
            table[(source, destination)] = None
        log(f"{len(table)} clock pairs given on the command line")
        return table
    table = read_table(Path(arguments.pins))
    log(f"{len(table)} clock pairs in the crossing table of {arguments.pins}")
    return table


def run(arguments):
    # Read the allowed clock pairs and the netlist
    try:
        table = read_pairs(arguments)
    except CheckError as error:
        log(f"FAIL {error}")
        return 2
    path = Path(arguments.netlist)
    if not path.exists():
        log(f"FAIL netlist {path} not found")
        return 2
    log(f"reading {path}")
    try:
        with open(path) as handle:
            document = json.load(handle)
        netlist = Netlist(document, arguments.top)
    except (OSError, ValueError, KeyError, CheckError) as error:
        log(f"FAIL cannot read {path}: {error}")
        return 2
    del document
    log(f"top {netlist.top}: {len(netlist.cells)} cells, {len(netlist.scopes)} scopes")

    # Find the sequential elements and their clock domains
    crossings = Crossings(netlist, {name for pair in table for name in pair})
    try:
        crossings.collect()
    except CheckError as error:
        for message in crossings.errors + [str(error)]:
            log(f"FAIL {message}")
        return 1
    per_domain = collections.Counter(element["domain"] for element in crossings.elements)
    for domain, label in enumerate(crossings.domains):
        log(f"domain {label}: {per_domain[domain]} registers and memory ports")
    if not crossings.domains:
        crossings.errors.append("no clock source found")
    if not netlist.scopes:
        crossings.errors.append("the netlist has no scope records ($scopeinfo), so no library cell can be "
                                "recognized (read the sources with read_slang --best-effort-hierarchy)")

    # Find every input that has a register of another domain in its fan-in
    log("tracing the fan-in of every register and memory port")
    details = []
    from_pins = 0
    try:
        for number, element in enumerate(crossings.elements):
            own = element["domain"]
            if own is None:
                continue
            cell = netlist.cells[element["cell"]]
            for pin in element["pins"]:
                for bit in cell["connections"].get(pin, []):
                    domains = crossings.cone(bit)
                    from_pins += bool(domains & {PIN, LOCK})
                    if not any(domain >= 0 and domain != own for domain in domains):
                        continue
                    foreign = sorted(item[1] for item in crossings.sources([bit]) if item[0] == "element"
                                     and crossings.elements[item[1]]["domain"] not in (own, None))
                    details.append((number, pin, bit, foreign))
    except CheckError as error:
        for message in crossings.errors + [str(error)]:
            log(f"FAIL {message}")
        return 1

    # Add the block RAMs written in one domain and read in another
    ports = collections.defaultdict(list)
    for number, element in enumerate(crossings.elements):
        if element["kind"] in ("DP16KD", "PDPW16KD"):
            ports[element["cell"]].append(number)
    for numbers in ports.values():
        for reader in (number for number in numbers if crossings.elements[number]["label"]["reads"]):
            writers = [number for number in numbers if crossings.elements[number]["label"]["writes"]
                       and crossings.elements[number]["domain"] != crossings.elements[reader]["domain"]]
            if writers:
                details.append((reader, "array", None, writers))
    log(f"{len(details)} inputs and memory reads reach another domain, "
        f"{from_pins} inputs reach a pin or PLL lock output (not checked)")

    # Name the registers at both ends
    named = {number for number, _pin, _bit, foreign in details for number in [number] + foreign}
    wanted = {netlist.cells[crossings.elements[number]["cell"]]["connections"].get("Q", ["x"])[0]
              for number in named if crossings.elements[number]["kind"] == "TRELLIS_FF"}
    names = crossings.bit_names(wanted)
    for number in named:
        crossings.elements[number]["name"] = element_name(netlist, crossings.elements[number], names)

    # Classify every crossing
    classifier = Classifier(crossings)
    counts = collections.Counter()
    instances = collections.defaultdict(set)
    failures = collections.defaultdict(set)
    unlisted = collections.Counter()
    mixed = {}
    for number, pin, bit, foreign in details:
        endpoint = crossings.elements[number]
        cache = []

        def own_sources():
            if not cache:
                cache.append(own_source_bits(crossings, endpoint))
            return cache[0]

        seen = set()
        for source_number in foreign:
            source = crossings.elements[source_number]
            pair = (crossings.domains[source["domain"]], crossings.domains[endpoint["domain"]])
            kind, instance = classifier.classify(endpoint, pin, source, own_sources)
            if kind is None:
                destination = endpoint["name"] + ("" if pin in ("DI", "array") else "." + pin)
                failures[(pair, destination)].add(source["name"])
                continue
            if (pair, kind) in seen:
                continue
            seen.add((pair, kind))
            counts[(pair, kind)] += 1
            instances[pair].add(instance)
            if pair not in table and kind != "edge clock stop":
                unlisted[(pair, kind)] += 1

            # Refuse a synchronizer whose input combines registers of two domains
            if kind.startswith("cdc_sync_bits"):
                clocked = sorted(crossings.domains[domain] for domain in crossings.cone(bit) if domain >= 0)
                if len(clocked) > 1:
                    mixed[endpoint["name"]] = clocked

    # Report every clock pair
    pairs = sorted({pair for pair, _kind in counts} | set(table))
    log(f"{'From':22s} {'To':22s} {'Endpoints':>9s}  Kind")
    for pair in pairs:
        kinds = sorted((kind, count) for (listed, kind), count in counts.items() if listed == pair)
        for position, (kind, count) in enumerate(kinds):
            prefix = f"{pair[0]:22s} {pair[1]:22s}" if position == 0 else " " * 45
            log(f"{prefix} {count:9d}  {kind}")
        if kinds:
            log(" " * 57 + f"{len(instances[pair])} crossings: " + ", ".join(sorted(instances[pair])))
    totals = collections.Counter()
    for (_pair, kind), count in counts.items():
        totals[kind] += count
    for kind, count in sorted(totals.items()):
        log(f"kind {kind}: {count} endpoints")
    if crossings.undriven:
        log(f"{crossings.undriven} undriven bits in the fan-in are taken as constant")

    # Report failures
    errors = list(crossings.errors)
    for (pair, kind), count in sorted(unlisted.items()):
        errors.append(f"{pair_name(pair)}: clock pair not in the crossing table ({count} endpoints, {kind})")
    found = {pair for pair, _kind in counts} | {pair for pair, _destination in failures}
    for pair, count in sorted(table.items()):
        if pair not in found:
            errors.append(f"{pair_name(pair)}: clock pair of the table has no crossing in the netlist")
        elif count is not None and len(instances[pair]) != count:
            errors.append(f"{pair_name(pair)}: {len(instances[pair])} crossings in the netlist, "
                          f"the table counts {count}")
    for name, clocked in sorted(mixed.items()):
        errors.append(f"{name}: synchronizer input combines registers of {', '.join(clocked)}")
    for (pair, destination), sources in sorted(failures.items()):
        errors.append(f"{pair_name(pair)}: {destination} is not synchronized, it takes {compress(sources)}")
    for error in errors:
        log(f"FAIL {error}")
    log(f"{sum(counts.values())} crossing endpoints in {len({pair for pair, _kind in counts})} clock pairs, "
        f"{len(failures)} not synchronized, {len(errors)} failing")
    return 1 if errors else 0


def own_source_bits(crossings, endpoint):
    """Output bits of the same-domain flip-flops in the fan-in of every input of an element."""
    netlist = crossings.netlist
    cell = netlist.cells[endpoint["cell"]]
    bits = [bit for pin in endpoint["pins"] for bit in cell["connections"].get(pin, [])]
    found = set()
    for item in crossings.sources(bits):
        if item[0] != "element":
            continue
        source = crossings.elements[item[1]]
        if source["domain"] == endpoint["domain"] and source["kind"] == "TRELLIS_FF":
            found.add(netlist.cells[source["cell"]]["connections"].get("Q", ["x"])[0])
    return found


def main():
    parser = argparse.ArgumentParser(description="Check that every clock crossing of a netlist ends in a synchronizer")
    parser.add_argument("netlist")
    parser.add_argument("--top")
    parser.add_argument("--pins", default=str(ROOT / "doc" / "pins.rst"),
                        help="pin plan whose \"Clock crossings\" table lists the clock pairs")
    parser.add_argument("--pair", action="append", default=[], metavar="FROM:TO",
                        help="allow this clock pair instead of the pin plan's table, for a test block")
    return run(parser.parse_args())


if __name__ == "__main__":
    sys.exit(main())
