"""Out-of-context run report"""

import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

FLAT_STAT = """
=== link_side ===

    16331 cells
      254   CCU2C
     9297   LUT4
     6620   TRELLIS_FF
"""


def run_report(tmp_path, stat_text=FLAT_STAT, constraint=133.0, clocks='ctx.addClock("word_clk", 133.0)\n',
               log="Info: constraining clock net 'word_clk' to 133.00 MHz\n"):
    report = {"fmax": {"word_clk": {"achieved": 140.0, "constraint": constraint}},
              "utilization": {cell: {"used": 1, "available": 2}
                              for cell in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "TRELLIS_RAMW")}}
    (tmp_path / "report.json").write_text(json.dumps(report))
    (tmp_path / "unit.stat").write_text(stat_text)
    (tmp_path / "unit_clocks.py").write_text(clocks)
    (tmp_path / "nextpnr.log").write_text(log)
    result = subprocess.run([sys.executable, str(ROOT / "flow" / "ooc" / "ooc_report.py"),
                             str(tmp_path / "report.json"), str(tmp_path / "unit.stat"),
                             str(tmp_path / "unit_clocks.py"), str(tmp_path / "nextpnr.log")],
                            capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result


def test_report_reads_a_flat_netlist(tmp_path):
    result = run_report(tmp_path)
    assert result.returncode == 0
    assert "synthesis LUT4             9297" in result.stdout


def test_report_refuses_a_stat_without_counts(tmp_path):
    result = run_report(tmp_path, "Printing statistics.\n")
    assert result.returncode != 0
    assert "no cell counts" in result.stderr


def test_ignored_clock_constraint_fails(tmp_path):
    result = run_report(tmp_path, constraint=12.0, clocks='ctx.addClock("word_clock", 133.0)\n',
                        log="Warning: net 'word_clock' does not exist in design, ignoring clock constraint\n")
    assert result.returncode == 1
    assert "ooc: FAIL Warning: net 'word_clock' does not exist in design" in result.stdout
    assert "word_clk is timed at 12.0 MHz but has no target" in result.stdout


def test_clock_is_judged_by_its_target(tmp_path):
    result = run_report(tmp_path, clocks='ctx.addClock("word_clk", 150.0)\n')
    assert result.returncode == 1
    assert "word_clk is timed at 133.0 MHz, its target is 150.0 MHz" in result.stdout
    assert "word_clk       140.0 MHz (target 150.0) MISSED" in result.stdout
