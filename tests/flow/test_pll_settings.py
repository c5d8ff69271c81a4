"""PLL and divider settings against the clock table"""

import json
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BUILD = Path(os.environ.get("BUILD", ROOT / "build"))
SCRIPT = ROOT / "flow" / "pll_settings.py"
FRAGMENT = ROOT / "tests" / "cases" / "flow" / "pll_clocking.json"
TABLE = ROOT / "constraints" / "clock_targets.tsv"
REFERENCES = ROOT / "constraints" / "reference_clocks.tsv"


def run(netlist, table=TABLE, references=REFERENCES):
    result = subprocess.run([sys.executable, str(SCRIPT), str(netlist), "--clock-table", str(table),
                             "--references", str(references)], capture_output=True, text=True, timeout=300)
    print(result.stdout, result.stderr)
    assert "Traceback" not in result.stderr, "pll_settings.py crashed"
    return result.returncode, result.stdout


def edited(tmp_path, change, source=FRAGMENT, top="coinc_top"):
    """A copy of a netlist with one change applied to its top module."""
    document = json.loads(Path(source).read_text())
    before = json.dumps(document["modules"][top], sort_keys=True)
    change(document["modules"][top])
    assert json.dumps(document["modules"][top], sort_keys=True) != before, "the edit left the netlist unchanged"
    path = tmp_path / "edited.json"
    path.write_text(json.dumps(document))
    return path


def edited_text(tmp_path, source, old, new):
    text = Path(source).read_text()
    assert old in text, f"'{old}' is not in {source}"
    path = tmp_path / Path(source).name
    path.write_text(text.replace(old, new))
    return path


def set_integer(module, cell, name, value):
    module["cells"][cell]["parameters"][name] = f"{value:032b}"


def test_fragment_passes():
    code, output = run(FRAGMENT)
    assert code == 0
    assert "every clock of the table matches" in output


# Divider and range faults

def test_changed_output_divider_fails(tmp_path):
    # CLKOS2_DIV of 4 makes out_clk 125 MHz from the 500 MHz VCO
    path = edited(tmp_path, lambda module: set_integer(module, "clocks.pll_sys", "CLKOS2_DIV", 4))
    code, output = run(path)
    assert code == 1
    assert "clock $glbnet$out_clk runs at 125.000 MHz" in output


def test_changed_feedback_divider_fails(tmp_path):
    path = edited(tmp_path, lambda module: set_integer(module, "clocks.pll_engine", "CLKFB_DIV", 8))
    code, output = run(path)
    assert code == 1
    assert "clock $glbnet$engine_clk runs at 80.000 MHz" in output


def test_changed_word_clock_divider_fails(tmp_path):
    def change(module):
        module["cells"]["clocks.word_divider_right"]["parameters"]["DIV"] = "3.5"

    code, output = run(edited(tmp_path, change))
    assert code == 1
    assert "clock $glbnet$lane_word_clk[1] runs at 57.143 MHz" in output


def test_vco_above_range_fails(tmp_path):
    # engine_clk stays at 90 MHz while the VCO runs at 810 MHz
    path = edited(tmp_path, lambda module: set_integer(module, "clocks.pll_engine", "CLKOP_DIV", 9))
    code, output = run(path)
    assert code == 1
    assert "clocks.pll_engine: VCO 810.000 MHz is outside 400 to 800 MHz" in output
    assert "runs at" not in output


def test_vco_below_range_fails(tmp_path):
    path = edited(tmp_path, lambda module: set_integer(module, "clocks.pll_sys", "CLKOP_DIV", 3))
    code, output = run(path)
    assert code == 1
    assert "clocks.pll_sys: VCO 375.000 MHz is outside 400 to 800 MHz" in output


def test_pfd_below_range_fails(tmp_path):
    # 100 / 40 x 36 keeps engine_clk at 90 MHz with a 2.5 MHz phase detector
    def change(module):
        set_integer(module, "clocks.pll_engine", "CLKI_DIV", 40)
        set_integer(module, "clocks.pll_engine", "CLKFB_DIV", 36)

    code, output = run(edited(tmp_path, change))
    assert code == 1
    assert "clocks.pll_engine: PFD 2.500 MHz is outside 3.125 to 400 MHz" in output
    assert "runs at" not in output


def test_output_above_range_fails(tmp_path):
    # tx_clk_shifted has no row, so only the output range catches it
    path = edited(tmp_path, lambda module: set_integer(module, "clocks.pll_sys", "CLKOS_DIV", 1))
    code, output = run(path)
    assert code == 1
    assert "clocks.pll_sys: CLKOS 500.000 MHz is outside 3.125 to 400 MHz" in output
    assert "runs at" not in output


def test_input_below_range_fails(tmp_path):
    references = edited_text(tmp_path, REFERENCES, "ref_clk_left\t100", "ref_clk_left\t5")
    code, output = run(FRAGMENT, references=references)
    assert code == 1
    assert "clocks.pll_left: input 5.000 MHz is outside 8 to 400 MHz" in output


def test_divider_outside_its_register_fails(tmp_path):
    path = edited(tmp_path, lambda module: set_integer(module, "clocks.pll_sys", "CLKOS3_DIV", 129))
    code, output = run(path)
    assert code == 1
    assert "CLKOS3_DIV 129 is outside 1 to 128" in output


def test_disabled_output_in_use_fails(tmp_path):
    def change(module):
        module["cells"]["clocks.pll_sys"]["parameters"]["CLKOS2_ENABLE"] = "DISABLED"

    code, output = run(edited(tmp_path, change))
    assert code == 1
    assert "CLKOS2 drives out_clk but CLKOS2_ENABLE is DISABLED" in output


def test_unset_divider_fails(tmp_path):
    path = edited(tmp_path, lambda module: module["cells"]["clocks.pll_sys"]["parameters"].pop("CLKOS2_DIV"))
    code, output = run(path)
    assert code == 1
    assert "CLKOS2_DIV is not set" in output


# Path faults

def test_reference_from_another_pin_fails(tmp_path):
    def change(module):
        module["cells"]["clocks.pll_engine"]["connections"]["CLKI"] = module["ports"]["rgmii_rxc"]["bits"]

    code, output = run(edited(tmp_path, change))
    assert code == 1
    assert "clocks.pll_engine: CLKI is driven by port rgmii_rxc, not by a port of the reference table" in output


def test_feedback_from_another_output_fails(tmp_path):
    def change(module):
        pll = module["cells"]["clocks.pll_sys"]["connections"]
        pll["CLKFB"] = pll["CLKOS"]

    code, output = run(edited(tmp_path, change))
    assert code == 1
    assert "clocks.pll_sys: CLKFB is driven by clocks.pll_sys CLKOS, not by its own CLKOP" in output


def test_other_feedback_path_fails(tmp_path):
    def change(module):
        module["cells"]["clocks.pll_left"]["parameters"]["FEEDBK_PATH"] = "INT_OP"

    code, output = run(edited(tmp_path, change))
    assert code == 1
    assert "FEEDBK_PATH is INT_OP" in output


def test_table_clock_from_logic_fails(tmp_path):
    # A register drives out_clk, and the PLL output goes to a net of its own
    def change(module):
        out_clk = module["netnames"]["out_clk"]["bits"]
        module["cells"]["clocks.pll_sys"]["connections"]["CLKOS2"] = [900]
        module["cells"]["out_reg"]["connections"]["CLK"] = [900]
        module["cells"]["divided_out"] = {"type": "TRELLIS_FF", "parameters": {}, "attributes": {},
                                          "port_directions": {"CLK": "input", "DI": "input", "Q": "output"},
                                          "connections": {"CLK": [40], "DI": [901], "Q": out_clk}}

    code, output = run(edited(tmp_path, change))
    assert code == 1
    assert "clock $glbnet$out_clk is driven by divided_out Q, neither a PLL output" in output


def test_clock_cell_below_the_top_fails(tmp_path):
    document = json.loads(FRAGMENT.read_text())
    top = document["modules"]["coinc_top"]
    document["modules"]["spare"] = {"attributes": {}, "ports": {}, "netnames": {},
                                    "cells": {"pll": top["cells"].pop("clocks.pll_engine")}}
    path = tmp_path / "hierarchy.json"
    path.write_text(json.dumps(document))
    code, output = run(path)
    assert code == 1
    assert "EHXPLLL pll sits in module spare" in output


# Table faults

def test_wrong_table_target_fails(tmp_path):
    table = edited_text(tmp_path, TABLE, "$glbnet$out_clk\t100\t", "$glbnet$out_clk\t110\t")
    code, output = run(FRAGMENT, table=table)
    assert code == 1
    assert "clock $glbnet$out_clk runs at 100.000 MHz (clocks.pll_sys CLKOS2), the table requires 110.00 MHz" in output


def test_target_off_by_a_hundredth_fails(tmp_path):
    table = edited_text(tmp_path, TABLE, "$glbnet$engine_clk\t90\t", "$glbnet$engine_clk\t90.01\t")
    code, _ = run(FRAGMENT, table=table)
    assert code == 1


def test_table_clock_missing_from_the_netlist_fails(tmp_path):
    table = edited_text(tmp_path, TABLE, "$glbnet$out_clk\t100\tNET out_clk",
                        "$glbnet$out_clk\t100\tNET out_clk\n$glbnet$spare_clk\t50\tNET spare_clk")
    code, output = run(FRAGMENT, table=table)
    assert code == 1
    assert "clock $glbnet$spare_clk of the table names no net of the netlist" in output


def test_pin_clock_with_a_net_row_fails(tmp_path):
    table = edited_text(tmp_path, TABLE, "PORT rgmii_rxc", "NET rgmii_rxc")
    code, output = run(FRAGMENT, table=table)
    assert code == 1
    assert "comes from pin rgmii_rxc, but its LPF row is NET rgmii_rxc" in output


def test_lpf_row_on_another_net_fails(tmp_path):
    table = edited_text(tmp_path, TABLE, "NET word_clk_right", "NET eclk_right")
    code, output = run(FRAGMENT, table=table)
    assert code == 1
    assert "its LPF row names net eclk_right, which is another net" in output


def test_wrong_reference_frequency_fails(tmp_path):
    references = edited_text(tmp_path, REFERENCES, "ref_clk_right\t100", "ref_clk_right\t125")
    code, output = run(FRAGMENT, references=references)
    assert code == 1
    assert "clock $glbnet$sys_clk runs at 156.250 MHz" in output


def test_reference_feeding_no_pll_fails(tmp_path):
    references = edited_text(tmp_path, REFERENCES, "ref_clk_right\t100", "ref_clk_right\t100\nrgmii_rxc\t125")
    code, output = run(FRAGMENT, references=references)
    assert code == 1
    assert "reference rgmii_rxc feeds no PLL" in output


def test_pll_clock_with_a_port_row_fails(tmp_path):
    table = edited_text(tmp_path, TABLE, "NET out_clk", "PORT out_clk")
    code, output = run(FRAGMENT, table=table)
    assert code == 1
    assert "clock $glbnet$out_clk is made by clocks.pll_sys CLKOS2, but its LPF row names port out_clk" in output


def test_reference_missing_from_the_netlist_fails(tmp_path):
    references = edited_text(tmp_path, REFERENCES, "ref_clk_right\t100", "ref_clk_right\t100\nref_clk_spare\t100")
    code, output = run(FRAGMENT, references=references)
    assert code == 1
    assert "reference ref_clk_spare is not an input port of coinc_top" in output


# Inputs that cannot be read

def test_missing_netlist_fails(tmp_path):
    code, output = run(tmp_path / "missing.json")
    assert code == 2
    assert "cannot check" in output


def test_missing_clock_table_fails(tmp_path):
    code, output = run(FRAGMENT, table=tmp_path / "missing.tsv")
    assert code == 2
    assert "clock table" in output


def test_missing_reference_table_fails(tmp_path):
    code, output = run(FRAGMENT, references=tmp_path / "missing.tsv")
    assert code == 2
    assert "reference table" in output


def test_unreadable_reference_row_fails(tmp_path):
    references = edited_text(tmp_path, REFERENCES, "ref_clk_left\t100", "ref_clk_left\t100 MHz")
    code, output = run(FRAGMENT, references=references)
    assert code == 2
    assert "'100 MHz' is not a frequency in MHz" in output


def test_truncated_netlist_fails(tmp_path):
    path = tmp_path / "truncated.json"
    path.write_text(FRAGMENT.read_text()[:2000])
    code, _ = run(path)
    assert code == 2


def test_netlist_without_a_pll_fails(tmp_path):
    def change(module):
        for name in [name for name, cell in module["cells"].items() if cell["type"] == "EHXPLLL"]:
            del module["cells"][name]

    code, output = run(edited(tmp_path, change))
    assert code == 1
    assert "the netlist has no EHXPLLL" in output


# The image

def test_image_clocks_match_the_table():
    netlist = BUILD / "synth" / "coinc_top.json"
    assert netlist.is_file(), f"no netlist {netlist}; run make synth first"
    code, output = run(netlist)
    assert code == 0
    assert "4 EHXPLLL, 2 CLKDIVF" in output


def test_image_with_a_changed_divider_fails(tmp_path):
    netlist = BUILD / "synth" / "coinc_top.json"
    assert netlist.is_file(), f"no netlist {netlist}; run make synth first"
    path = edited(tmp_path, lambda module: set_integer(module, "clocks.pll_sys", "CLKOS2_DIV", 4), source=netlist)
    code, output = run(path)
    assert code == 1
    assert "clock $glbnet$out_clk runs at 125.000 MHz" in output
