"""Carry map and carry chain ends against Yosys's own gate mapping"""

import json
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "carry" / "alu_cases.sv"
MAP = ROOT / "flow" / "carry_map.v"
sys.path.insert(0, str(ROOT / "flow"))
from carry_ends import open_carry_ends  # noqa: E402

SHAPES = ["add_unsigned", "subtract_wide", "subtract_borrow", "less_unsigned", "less_signed",
          "at_least_constant", "add_carry_in", "increment", "gated_taps"]
STOCK_INIT = int("1001011010101010", 2)
TAP_RUNS = 8


def yosys(script, folder):
    result = subprocess.run(["yosys", "-q", "-p", script], cwd=folder, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def gate_netlist(shape, carry_map, folder):
    netlist = folder / f"{shape}_gate.json"
    code, output = yosys(f"read_slang {CASES} --top {shape}; "
                         f"synth_ecp5 -top {shape} -nowidelut -run :map_gates; techmap -map {carry_map}; "
                         f"synth_ecp5 -top {shape} -nowidelut -run map_gates: -json {netlist}", folder)
    assert code == 0, output
    return json.loads(netlist.read_text())


def free_head_carry(netlist, shape, force=False):
    """Open the chain ends, then drive every opened carry in from a new input."""
    opened = open_carry_ends(netlist)
    module = netlist["modules"][shape]
    if force:
        for cell in module["cells"].values():
            if cell["type"] == "CCU2C" and cell["connections"].get("CIN") in (["0"], ["1"]):
                cell["connections"]["CIN"] = ["x"]
    next_bit = 1 + max((bit for cell in module["cells"].values() for bits in cell["connections"].values()
                        for bit in bits if isinstance(bit, int)), default=1)
    heads = []
    for cell in module["cells"].values():
        connections = cell["connections"]
        if cell["type"] == "CCU2C" and connections.get("CIN") == ["x"]:
            connections["CIN"] = [next_bit]
            heads.append(next_bit)
            next_bit += 1
        if cell["type"] == "CCU2C" and connections.get("COUT") == ["x"]:
            connections["COUT"] = [next_bit]
            next_bit += 1
    module["ports"]["head_carry"] = {"direction": "input", "bits": heads or [next_bit]}
    return opened, len(heads) or 1


def prove(shape, carry_map, folder, force=False):
    """Prove the mapped shape equal to the gate mapping for any carry into a chain head."""
    gate = gate_netlist(shape, carry_map, folder)
    cells = sum(cell["type"] == "CCU2C" for cell in gate["modules"][shape]["cells"].values())
    opened, heads = free_head_carry(gate, shape, force)
    gate["modules"] = {shape: gate["modules"][shape]}
    (folder / "gate.json").write_text(json.dumps(gate))

    gold = folder / "gold.json"
    code, output = yosys(f"read_slang {CASES} --top {shape}; synth -flatten -top {shape}; "
                         f"techmap; opt -fast; json -o {gold}", folder)
    assert code == 0, output
    document = json.loads(gold.read_text())
    module = document["modules"][shape]
    unused = 1 + max((bit for port in module["ports"].values() for bit in port["bits"] if isinstance(bit, int)),
                     default=1)
    module["ports"]["head_carry"] = {"direction": "input", "bits": list(range(unused + 1000, unused + 1000 + heads))}
    gold.write_text(json.dumps(document))

    code, output = yosys(f"read_verilog +/ecp5/common_sim.vh +/ecp5/ccu2c_sim.vh; read_json gate.json; "
                         f"hierarchy -top {shape}; flatten -wb; rename {shape} gate; json -o gate_flat.json", folder)
    assert code == 0, output
    code, output = yosys(f"read_json gate_flat.json; read_json gold.json; rename {shape} gold; "
                         f"miter -equiv -flatten -make_assert gold gate miter; hierarchy -top miter; "
                         f"sat -verify -prove-asserts -set-init-zero miter", folder)
    return code, output, cells, opened


@pytest.mark.parametrize("shape", SHAPES)
def test_shape_matches(shape, tmp_path):
    print(f"Proving {shape} with flow/carry_map.v", flush=True)
    code, output, cells, opened = prove(shape, MAP, tmp_path)
    assert code == 0, output[-3000:]
    assert cells > 0, "the shape was not mapped to a carry chain"
    assert opened["carry in"] >= 1 and opened["carry out"] >= 1, opened


@pytest.mark.parametrize("shape", SHAPES)
def test_every_half_keeps_the_sum_lut(shape, tmp_path):
    print(f"Checking the CCU2C INIT values of {shape}", flush=True)
    gate = gate_netlist(shape, MAP, tmp_path)
    inits = {(int(cell["parameters"]["INIT0"], 2), int(cell["parameters"]["INIT1"], 2))
             for cell in gate["modules"][shape]["cells"].values() if cell["type"] == "CCU2C"}
    assert inits == {(STOCK_INIT, STOCK_INIT)}, [(hex(low), hex(high)) for low, high in inits]


def test_gated_taps_every_run(tmp_path):
    # abc9 folded the carry tap of an odd-width comparator to 0 on about half
    # of the runs while the tap half's INIT copied the carry in, so one proof
    # is not enough
    failed = []
    for run in range(TAP_RUNS):
        print(f"Proving gated_taps, run {run + 1} of {TAP_RUNS}", flush=True)
        folder = tmp_path / f"run{run}"
        folder.mkdir()
        code, output, cells, opened = prove("gated_taps", MAP, folder)
        if code != 0 or cells != 48:
            failed.append((run, code, cells))
    assert not failed, failed


def test_propagating_head_fails(tmp_path):
    print("Proving a map whose chain head passes the carry on", flush=True)
    bad = tmp_path / "bad_map.v"
    bad.write_text(MAP.read_text().replace("B_buf, CI};", "B_buf, ~CI};"))
    assert bad.read_text() != MAP.read_text()

    # Kept carry in: the rule leaves the head alone and the tied carry is right
    code, output, cells, opened = prove("add_unsigned", bad, tmp_path)
    assert opened["carry in"] == 0, "the rule opened a head that passes its carry in"
    assert code == 0, output[-3000:]

    # Opened anyway: the carry from the west reaches the sum
    code, output, cells, opened = prove("add_unsigned", bad, tmp_path, force=True)
    assert code != 0 and "proof did fail" in output, output[-3000:]


def test_chain_ends_kept_when_used():
    print("Checking that read carry outs and passing heads stay connected", flush=True)
    netlist = {"modules": {"block": {
        "ports": {"y": {"direction": "output", "bits": [5]}},
        "cells": {
            "head": {"type": "CCU2C", "parameters": {"INIT0": "1001011010101010", "INIT1": "1001011010101010"},
                     "port_directions": {"CIN": "input", "A0": "input", "D0": "input", "S0": "output",
                                         "COUT": "output"},
                     "connections": {"CIN": ["1"], "A0": [2], "D0": ["1"], "S0": [3], "COUT": [4]}},
            "tail": {"type": "CCU2C", "parameters": {"INIT0": "0000000000001010", "INIT1": "0"},
                     "port_directions": {"CIN": "input", "A0": "input", "D0": "input", "S1": "output",
                                         "COUT": "output"},
                     "connections": {"CIN": [4], "A0": [2], "D0": ["1"], "S1": [5], "COUT": [6]}},
            "generator": {"type": "CCU2C", "parameters": {"INIT0": "0000000000001010", "INIT1": "0"},
                          "port_directions": {"CIN": "input", "A0": "input", "D0": "input", "S0": "output",
                                              "COUT": "output"},
                          "connections": {"CIN": ["0"], "A0": [2], "D0": ["1"], "S0": [7], "COUT": [8]}},
        }}}}
    shared = {"type": "CCU2C", "parameters": {"INIT0": "1001011010101010", "INIT1": "1001011010101010"},
              "port_directions": {"CIN": "input", "A0": "input", "B0": "input", "C0": "input", "D0": "input",
                                  "S0": "output", "COUT": "output"},
              "connections": {"CIN": ["0"], "A0": [9], "B0": [9], "C0": ["0"], "D0": ["1"], "S0": [10],
                              "COUT": [11]}}
    apart = json.loads(json.dumps(shared))
    apart["connections"].update({"A0": [12], "B0": [13], "S0": [14], "COUT": [15]})
    netlist["modules"]["block"]["cells"].update({"shared": shared, "apart": apart})
    netlist["modules"]["block"]["ports"]["z"] = {"direction": "output", "bits": [11, 15]}
    opened = open_carry_ends(netlist)
    cells = netlist["modules"]["block"]["cells"]
    assert cells["shared"]["connections"]["CIN"] == ["x"], "a head with A0 and B0 on one net was kept"
    assert cells["apart"]["connections"]["CIN"] == ["0"], "a head with A0 and B0 apart was opened"
    assert cells["head"]["connections"]["CIN"] == ["1"], "a head that passes its carry in was opened"
    assert cells["head"]["connections"]["COUT"] == [4], "a carry out read by the next cell was opened"
    assert cells["tail"]["connections"]["COUT"] == ["x"]
    assert cells["generator"]["connections"]["CIN"] == ["x"]
    assert opened["carry in"] == 2 and opened["carry out"] == 2
