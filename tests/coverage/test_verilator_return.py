"""Verilator's count of case items that return from a function"""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASE = ROOT / "tests" / "cases" / "coverage"
sys.path.insert(0, str(ROOT / "tb" / "coverage"))

import check_coverage  # noqa: E402


def test_return_items_count_zero(tmp_path):
    # Every item runs at least twice, yet Verilator counts only the items that assign. The counting
    # rules in tb/coverage/README.rst rest on this, so a Verilator that counts both fails here.
    print("building function_return with --coverage-line", flush=True)
    subprocess.run(["verilator", "--cc", "--exe", "--build", "--coverage-line", "-Mdir", str(tmp_path / "obj"),
                    str(CASE / "function_return.sv"), str(CASE / "function_return.cpp")],
                   check=True, capture_output=True, timeout=300)
    data = tmp_path / "coverage.dat"
    subprocess.run([str(tmp_path / "obj" / "Vfunction_return"), str(data)], check=True, timeout=60)
    files, _ = check_coverage.read_points(data)
    (lines,) = files.values()
    returned = [max(lines[line]) for line in (11, 12, 13)]
    assigned = [max(lines[line]) for line in (19, 20, 21)]
    print(f"items that return: {returned}, items that assign: {assigned}")
    assert all(count > 0 for count in assigned)
    assert returned == [0, 0, 0]
