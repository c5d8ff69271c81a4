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


def run_report(tmp_path, stat_text):
    report = {"fmax": {"word_clk": {"achieved": 140.0, "constraint": 133.0}},
              "utilization": {cell: {"used": 1, "available": 2}
                              for cell in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "TRELLIS_RAMW")}}
    (tmp_path / "report.json").write_text(json.dumps(report))
    (tmp_path / "unit.stat").write_text(stat_text)
    result = subprocess.run([sys.executable, str(ROOT / "flow" / "ooc" / "ooc_report.py"),
                             str(tmp_path / "report.json"), str(tmp_path / "unit.stat")],
                            capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result


def test_report_reads_a_flat_netlist(tmp_path):
    result = run_report(tmp_path, FLAT_STAT)
    assert result.returncode == 0
    assert "synthesis LUT4             9297" in result.stdout


def test_report_refuses_a_stat_without_counts(tmp_path):
    result = run_report(tmp_path, "Printing statistics.\n")
    assert result.returncode != 0
    assert "no cell counts" in result.stderr
