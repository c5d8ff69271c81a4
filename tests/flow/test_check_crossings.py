"""Netlist check of the clock crossing flip-flops"""

import importlib.util
import json
import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
BUILD = Path(os.environ.get("BUILD", ROOT / "build"))
CASE = ROOT / "tests" / "cases" / "crossings_netlist" / "crossing_pair.sv"
SCRIPT = ROOT / "scripts" / "check_crossings.py"
LIBRARY = [ROOT / "rtl" / "lib" / name for name in
           ("tmr_vote.sv", "tmr_reg.sv", "cdc_sync_bits.sv", "cdc_reset_bridge.sv", "cdc_handshake.sv")]
BLOCK_PAIRS = ["--pair", "clk_a:clk_b", "--pair", "clk_b:clk_a"]


def synthesize(folder, name, defines=()):
    netlist = folder / f"{name}.json"
    options = " ".join(f"-D {define}" for define in defines)
    sources = " ".join(str(path) for path in LIBRARY + [CASE])
    print(f"synthesizing {name}", flush=True)
    subprocess.run(["yosys", "-q", "-l", str(folder / f"{name}.log"), "-p",
                    f"read_slang -D SYNTHESIS {options} --best-effort-hierarchy -v {ROOT / 'flow/lut4_blackbox.v'} "
                    f"{sources} --top crossing_pair; synth_ecp5 -top crossing_pair -json {netlist}"],
                   check=True, capture_output=True)
    return netlist


@pytest.fixture(scope="module")
def netlists(tmp_path_factory):
    folder = tmp_path_factory.mktemp("crossing_pair")
    return {"good": synthesize(folder, "good"),
            "raw": synthesize(folder, "raw", ["RAW_PATH"]),
            "ungated": synthesize(folder, "ungated", ["UNGATED_WORD"]),
            "mixed": synthesize(folder, "mixed", ["MIXED_INPUT"])}


def run(netlist, *options):
    result = subprocess.run([sys.executable, str(SCRIPT), str(netlist), *options], capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result.returncode, result.stdout


def edited(tmp_path, netlist, change):
    """A copy of a netlist with one change applied to its top module."""
    document = json.loads(Path(netlist).read_text())
    change(document["modules"]["crossing_pair"])
    path = tmp_path / "edited.json"
    path.write_text(json.dumps(document))
    return path


def cell_of(module, kind, port=None):
    for name, cell in sorted(module["cells"].items()):
        if cell["type"] == kind and (port is None or port in cell["connections"]):
            return name, cell
    raise AssertionError(f"no {kind} cell in the block")


def test_block_crossings_pass(netlists):
    code, output = run(netlists["good"], *BLOCK_PAIRS)
    assert code == 0
    assert "kind cdc_sync_bits: 3 endpoints" in output
    assert "kind cdc_handshake request word: 16 endpoints" in output
    assert "2 crossings: level_sync, word_crossing" in output
    assert "0 not synchronized, 0 failing" in output


def test_raw_path_fails(netlists):
    code, output = run(netlists["raw"], *BLOCK_PAIRS)
    assert code == 1
    assert "FAIL clk_a -> clk_b: raw_out is not synchronized, it takes level_a\n" in output
    assert "1 not synchronized, 1 failing" in output


def test_word_taken_without_its_flag_fails(netlists):
    code, output = run(netlists["ungated"], *BLOCK_PAIRS)
    assert code == 1
    assert "FAIL clk_a -> clk_b: word_out[0] is not synchronized, it takes " \
           "word_crossing.g_request_group[0].request_word_reg.copy0[0]" in output
    assert "16 not synchronized, 16 failing" in output


def test_synchronizer_input_from_two_domains_fails(netlists):
    code, output = run(netlists["mixed"], *BLOCK_PAIRS)
    assert code == 1
    assert "FAIL level_sync.chain0[0]: synchronizer input combines registers of clk_a, clk_b" in output
    assert "0 not synchronized, 3 failing" in output


def test_pair_missing_from_the_table_fails(netlists):
    code, output = run(netlists["good"], "--pair", "clk_a:clk_b")
    assert code == 1
    assert "FAIL clk_b -> clk_a: clock pair not in the crossing table" in output


def test_table_pair_without_crossing_fails(netlists):
    code, output = run(netlists["good"], *BLOCK_PAIRS, "--pair", "clk_a:clk_c")
    assert code == 1
    assert "FAIL clk_a -> clk_c: clock pair of the table has no crossing in the netlist" in output


def test_missing_netlist_fails(tmp_path):
    code, output = run(tmp_path / "none.json", *BLOCK_PAIRS)
    assert code == 2
    assert "not found" in output


def test_unknown_cell_type_fails(tmp_path, netlists):
    def rename(module):
        cell_of(module, "LUT4")[1]["type"] = "LUT5"

    code, output = run(edited(tmp_path, netlists["good"], rename), *BLOCK_PAIRS)
    assert code == 1
    assert "FAIL unknown cell type LUT5 (1 cells)" in output


def test_clock_from_logic_fails(tmp_path, netlists):
    def clock_from_lut(module):
        _, lut = cell_of(module, "LUT4")
        cell_of(module, "TRELLIS_FF")[1]["connections"]["CLK"] = lut["connections"]["Z"]

    code, output = run(edited(tmp_path, netlists["good"], clock_from_lut), *BLOCK_PAIRS)
    assert code == 1
    assert "not from a clock source" in output


def test_missing_synchronizer_chain_fails(tmp_path, netlists):
    def drop_chain(module):
        del module["netnames"]["level_sync.chain0"]

    code, output = run(edited(tmp_path, netlists["good"], drop_chain), *BLOCK_PAIRS)
    assert code == 1
    assert "FAIL cdc_sync_bits level_sync has no chain0 in the netlist" in output


def test_netlist_without_scopes_fails(tmp_path, netlists):
    def drop_scopes(module):
        module["cells"] = {name: cell for name, cell in module["cells"].items() if cell["type"] != "$scopeinfo"}

    code, output = run(edited(tmp_path, netlists["good"], drop_scopes), *BLOCK_PAIRS)
    assert code == 1
    assert "no scope records" in output


def pin_plan(tmp_path, rows):
    lines = ["Clock crossings", "---------------", "", ".. list-table::", "   :header-rows: 1", "",
             "   * - From", "     - To", "     - Crossings", "     - Count"]
    for source, destination, count in rows:
        lines += [f"   * - {source}", f"     - {destination}", "     - block", f"     - {count}"]
    path = tmp_path / "pins.rst"
    path.write_text("\n".join(lines + ["", "Interface timing", "----------------", ""]))
    return path


def test_crossing_counts_from_a_pin_plan(tmp_path, netlists):
    code, output = run(netlists["good"], "--pins", str(pin_plan(tmp_path, [("clk_a", "clk_b", 2),
                                                                           ("clk_b", "clk_a", 1)])))
    assert code == 0
    assert "2 clock pairs in the crossing table" in output

    code, output = run(netlists["good"], "--pins", str(pin_plan(tmp_path, [("clk_a", "clk_b", 3),
                                                                           ("clk_b", "clk_a", 1)])))
    assert code == 1
    assert "FAIL clk_a -> clk_b: 2 crossings in the netlist, the table counts 3" in output


def test_pin_plan_without_the_section_fails(tmp_path, netlists):
    path = tmp_path / "pins.rst"
    path.write_text("Clock plan\n----------\n\nNo crossings here.\n")
    code, output = run(netlists["good"], "--pins", str(path))
    assert code == 2
    assert "no \"Clock crossings\" section" in output


def test_pin_plan_table_matches_the_routed_check():
    spec = importlib.util.spec_from_file_location("check_crossings", SCRIPT)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    table = module.read_table(ROOT / "doc" / "pins.rst")
    spec = importlib.util.spec_from_file_location("crossings", ROOT / "flow" / "crossings.py")
    routed = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(routed)
    assert set(table) == set(routed.IMAGE_CROSSINGS)
    assert all(count > 0 for count in table.values())


def test_image_crossings():
    netlist = BUILD / "synth" / "coinc_top.json"
    assert netlist.is_file(), f"no netlist {netlist}; run make synth first"
    code, output = run(netlist)
    assert "clock pair not in the crossing table" not in output
    assert "crossings in the netlist, the table counts" not in output
    assert code == 0
