#!/usr/bin/env python3
"""Carry chain ends that nextpnr-ecp5 would otherwise legalise with feed cells."""

import argparse
import json
import sys
from collections import Counter


def init_value(parameter):
    if isinstance(parameter, int):
        return parameter
    text = str(parameter).strip()
    if text and set(text) <= {"0", "1"} and len(text) > 1:
        return int(text, 2)
    return int(text, 0)


def half_zero_ignores_carry(cell):
    """True when half 0's LUT4 is 0 for every value its live inputs can take."""
    init = init_value(cell["parameters"].get("INIT0", 0))
    connections = cell["connections"]
    tied = {}
    nets = {}
    for index, pin in enumerate("ABCD"):
        bits = connections.get(pin + "0", [])
        bit = bits[0] if bits else "1"
        if bit in ("0", "1"):
            tied[index] = int(bit)
        elif bit in ("x", "z"):
            tied[index] = 1
        else:
            nets.setdefault(bit, []).append(index)

    # Pins on one net always carry the same value
    def reachable(entry):
        if any((entry >> index) & 1 != value for index, value in tied.items()):
            return False
        return all(len({(entry >> index) & 1 for index in pins}) == 1 for pins in nets.values())

    return all(not (init >> entry) & 1 for entry in range(16) if reachable(entry))


def readers(module):
    counts = Counter()
    for cell in module.get("cells", {}).values():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) != "output":
                counts.update(bit for bit in bits if not isinstance(bit, str))
    for port in module.get("ports", {}).values():
        if port["direction"] != "input":
            counts.update(bit for bit in port["bits"] if not isinstance(bit, str))
    return counts


def open_carry_ends(netlist):
    """Disconnect unread last carry outs and ignored constant carry ins, in place."""
    opened = Counter()
    for module in netlist["modules"].values():
        read = None
        for cell in module.get("cells", {}).values():
            if cell["type"] != "CCU2C":
                continue
            if read is None:
                read = readers(module)
            connections = cell["connections"]

            # Drop a carry out that no cell or port reads
            carry_out = connections.get("COUT", [])
            if carry_out and not isinstance(carry_out[0], str) and read[carry_out[0]] == 0:
                connections["COUT"] = ["x"]
                opened["carry out"] += 1

            # Drop a constant carry in that half 0 never passes on
            carry_in = connections.get("CIN", [])
            sum_zero = connections.get("S0", [])
            sum_unread = not sum_zero or isinstance(sum_zero[0], str) or read[sum_zero[0]] == 0
            if carry_in and carry_in[0] in ("0", "1") and sum_unread and half_zero_ignores_carry(cell):
                connections["CIN"] = ["x"]
                opened["carry in"] += 1
    return opened


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    with open(arguments.netlist) as handle:
        netlist = json.load(handle)
    opened = open_carry_ends(netlist)
    with open(arguments.output, "w") as handle:
        json.dump(netlist, handle)
    print(f"carry_ends: {opened['carry in']} carry ins and {opened['carry out']} carry outs disconnected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
