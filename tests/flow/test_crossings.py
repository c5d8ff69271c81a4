"""Routed crossing delays against their bound"""

import importlib.util
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CASE = ROOT / "tests" / "cases" / "crossings"
SCRIPT = ROOT / "flow" / "crossings.py"
BLOCK_TABLE = CASE / "clock_targets.tsv"
PIN_PLAN = ROOT / "doc" / "pins.rst"


@pytest.fixture(scope="module")
def routed_log(tmp_path_factory):
    folder = tmp_path_factory.mktemp("crossing_block")
    netlist = folder / "crossing_block.json"
    subprocess.run(["yosys", "-q", "-p", f"read_verilog -sv {CASE / 'crossing_block.sv'}; "
                    f"synth_ecp5 -top crossing_block -json {netlist}"], check=True)
    log = folder / "nextpnr.log"
    subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "8",
                    "--lpf", str(CASE / "crossing_block.lpf"), "--json", str(netlist), "--router", "router1",
                    "--seed", "1", "--log", str(log)], check=True, capture_output=True, timeout=600)
    return log.read_text()


def run(tmp_path, text, *options, table=BLOCK_TABLE):
    path = tmp_path / "nextpnr.log"
    path.write_text(text)
    table_option = ["--clock-table", str(table)] if table else []
    result = subprocess.run([sys.executable, str(SCRIPT), str(path), *table_option, *options],
                            capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result.returncode, result.stdout


def test_block_crossing_within_bound(tmp_path, routed_log):
    code, output = run(tmp_path, routed_log, "--no-image-crossings")
    assert code == 0
    assert "clk_a" in output and "bound 8.0 ns within" in output


def test_bound_comes_from_the_table_not_the_log(tmp_path, routed_log):
    text = routed_log.replace("(PASS at 100.00 MHz)", "(PASS at 12.00 MHz)")
    code, output = run(tmp_path, text, "--no-image-crossings")
    assert code == 0
    assert "bound 8.0 ns within" in output

    faster = tmp_path / "faster.tsv"
    faster.write_text(BLOCK_TABLE.read_text().replace("\t125\t", "\t2000\t"))
    code, output = run(tmp_path, routed_log, "--no-image-crossings", table=faster)
    assert code == 1
    assert "over its bound of 0.50 ns" in output


def test_clock_missing_from_the_table_fails(tmp_path, routed_log):
    table = tmp_path / "clock_targets.tsv"
    table.write_text("".join(line for line in BLOCK_TABLE.read_text().splitlines(True) if "clk_b" not in line))
    code, output = run(tmp_path, routed_log, "--no-image-crossings", table=table)
    assert code == 1
    assert "clk_a -> clk_b: a clock has no target" in output


def test_missing_table_fails(tmp_path, routed_log):
    code, output = run(tmp_path, routed_log, "--no-image-crossings", table=tmp_path / "none.tsv")
    assert code == 1
    assert "cannot be read" in output


def test_block_lacks_the_image_crossings(tmp_path, routed_log):
    code, output = run(tmp_path, routed_log)
    assert code == 1
    assert "no crossing from lane_word_clk[0] to engine_clk" in output
    assert "clk_a -> clk_b: clock pair not in the crossing table" in output


def test_delay_over_bound_fails(tmp_path, routed_log):
    lines = [line for line in routed_log.splitlines() if "Max delay posedge $glbnet$clk_a" in line]
    assert lines, "the block log has no clk_a crossing"
    text = routed_log.replace(lines[-1], lines[-1].rsplit(":", 1)[0] + ": 8.40 ns")
    code, output = run(tmp_path, text, "--no-image-crossings")
    assert code == 1
    assert "8.40 ns over its bound of 8.00 ns" in output


def test_missing_section_fails(tmp_path, routed_log):
    text = "\n".join(line for line in routed_log.splitlines() if "Max delay" not in line)
    code, output = run(tmp_path, text, "--no-image-crossings")
    assert code == 1
    assert "no 'Max delay' section" in output


def test_unparsed_line_fails(tmp_path, routed_log):
    lines = [line for line in routed_log.splitlines() if "Max delay posedge $glbnet$clk_a" in line]
    text = routed_log.replace(lines[-1], lines[-1].rsplit(":", 1)[0] + ": lots ns")
    code, output = run(tmp_path, text, "--no-image-crossings")
    assert code == 1
    assert "cannot be parsed" in output


def test_unrouted_log_fails(tmp_path):
    code, output = run(tmp_path, "Info: Packing constants..\n", "--no-image-crossings")
    assert code == 1
    assert "no routing" in output


def image_table():
    spec = importlib.util.spec_from_file_location("crossings", SCRIPT)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module.IMAGE_CROSSINGS


def block_delay_line(routed_log):
    lines = [line for line in routed_log.splitlines() if "Max delay posedge $glbnet$clk_a" in line]
    assert lines, "the block log has no clk_a crossing"
    return lines[-1]


def block_report(routed_log):
    """Start and end register of the block's crossing, from its cross-domain report."""
    header = "cross-domain path 'posedge $glbnet$clk_a$TRELLIS_IO_IN' -> 'posedge $glbnet$clk_b$TRELLIS_IO_IN'"
    block = routed_log[routed_log.rindex(header):].split("\n\n")[0]
    cells = re.findall(r"(?:Source|Sink) (\S+)\.[A-Z0-9]+$", block, re.M)
    assert cells, "the block log has no cross-domain report for clk_a to clk_b"
    return block, cells[0], cells[-1]


def test_block_pair_of_the_table_passes(tmp_path, routed_log):
    code, output = run(tmp_path, routed_log, "--pair", "clk_a:clk_b")
    assert code == 0
    assert "1 clock pairs, 0 failing" in output


def test_pair_missing_from_the_table_fails(tmp_path, routed_log):
    line = block_delay_line(routed_log)
    extra = "Info: Max delay posedge $glbnet$clk_b$TRELLIS_IO_IN -> posedge $glbnet$clk_a$TRELLIS_IO_IN: 1.20 ns"
    text = routed_log.replace(line, line + "\n" + extra)
    code, output = run(tmp_path, text, "--pair", "clk_a:clk_b")
    assert code == 1
    assert "FAIL clk_b -> clk_a: clock pair not in the crossing table" in output


def test_table_pair_missing_from_the_log_fails(tmp_path, routed_log):
    code, output = run(tmp_path, routed_log, "--pair", "clk_a:clk_b", "--pair", "clk_b:clk_a")
    assert code == 1
    assert "no crossing from clk_b to clk_a" in output


def test_start_and_end_cells_from_the_report(tmp_path, routed_log):
    _, start, end = block_report(routed_log)
    assert start.startswith(("count", "toggle")) and end.startswith(("meta", "toggle_meta"))
    table = tmp_path / "crossings.md"
    code, output = run(tmp_path, routed_log, "--pair", "clk_a:clk_b", "--output", str(table))
    assert code == 0
    assert f"crossings:     from {start}\n" in output and f"crossings:     to   {end}\n" in output
    assert f"| within | {start} | {end} | given |" in table.read_text()


def test_missing_report_fails_when_the_log_has_reports(tmp_path, routed_log):
    block, _, _ = block_report(routed_log)
    code, output = run(tmp_path, routed_log.replace(block, ""), "--pair", "clk_a:clk_b")
    assert code == 1
    assert "has cross-domain path reports" in output
    assert "FAIL clk_a -> clk_b: no cross-domain path report" in output


def test_log_without_reports_passes_without_cells(tmp_path, routed_log):
    text = routed_log.replace("Critical path report for cross-domain path", "Critical path report for path")
    code, output = run(tmp_path, text, "--pair", "clk_a:clk_b")
    assert code == 0
    assert "has no cross-domain path reports, so no start or end cell is given" in output
    assert "crossings:     from" not in output


def test_image_pairs_match_with_the_log_decorations(tmp_path):
    decorated = {"rgmii_rxc": "$glbnet$rgmii_rxc$TRELLIS_IO_IN",
                 "sequence_clk_left": "$glbnet$clocks.sequence_clk_left",
                 "sequence_clk_right": "$glbnet$clocks.sequence_clk_right"}
    frequencies = {"sys_clk": 125, "engine_clk": 90, "out_clk": 100, "lane_word_clk[0]": 100,
                   "lane_word_clk[1]": 100, "rgmii_rxc": 125, "sequence_clk_left": 50, "sequence_clk_right": 50}
    lines = ["Info: Routing complete."]
    lines += [f"Info: Max frequency for clock '{decorated.get(clock, '$glbnet$' + clock)}': 200.00 MHz "
              f"(PASS at {frequency:.2f} MHz)" for clock, frequency in frequencies.items()]
    lines += [f"Info: Max delay posedge {decorated.get(source, '$glbnet$' + source)} -> "
              f"posedge {decorated.get(destination, '$glbnet$' + destination)}: 1.50 ns"
              for source, destination in image_table()]
    code, output = run(tmp_path, "\n".join(lines) + "\n", table=None)
    assert code == 0
    assert f"{len(image_table())} clock pairs, 0 failing" in output

    # Drop one pair of the table from the log
    code, output = run(tmp_path, "\n".join(lines[:-1]) + "\n", table=None)
    assert code == 1
    assert "no crossing from sys_clk to rgmii_rxc" in output


def test_pin_plan_lists_the_image_pairs():
    text = PIN_PLAN.read_text()
    section = text[text.index("\nClock crossings\n"):text.index("\nThe eight sector FIFOs")]
    rows = re.findall(r"^   \* - (\S+)\n     - (\S+)\n     - ", section, re.M)
    listed = {(source, destination) for source, destination in rows if source != "From"}
    assert len(rows) - 1 == len(listed), "a clock pair is listed twice"
    assert listed == set(image_table())
