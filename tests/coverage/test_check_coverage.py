"""Line coverage check on small written inputs"""

import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CHECK = ROOT / "tb" / "coverage" / "check_coverage.py"

SOURCE = "module {name};\n" + "".join(f"    // line {line}\n" for line in range(2, 12)) + "endmodule\n"


def point(path, line, kind, count, lines=""):
    keys = {"f": str(path), "l": str(line), "n": "5", "t": kind, "page": f"v_{kind}/m", "o": "block",
            "S": lines or str(line), "h": "TOP.m"}
    name = "".join(f"\x01{key}\x02{value}" for key, value in keys.items())
    return f"C '{name}' {count}\n"


class Inputs:
    """Two RTL files with ten lines of points each, a package without points and two runs"""

    def __init__(self, folder):
        self.root = folder
        self.rtl = [folder / "rtl" / "first.sv", folder / "rtl" / "second.sv", folder / "rtl" / "types_pkg.sv"]
        for path in self.rtl:
            path.parent.mkdir(parents=True, exist_ok=True)
            path.write_text(SOURCE.format(name=path.stem))
        self.no_points = folder / "no_points.txt"
        self.no_points.write_text("rtl/types_pkg.sv types only\n")
        self.runs = folder / "runs"
        self.runs.mkdir()
        self.log = folder / "cases.log"
        self.output = folder / "out"

    def write_runs(self, missed=0, drop=None):
        # The first run hits every line but the last `missed` of second.sv, the second run repeats the first file
        first, second = self.rtl[:2]
        runs = {
            "run_1.dat": [point(first, 2, "line", 5, "2-11")]
                         + [point(second, line, "line", 0 if line > 11 - missed else 3) for line in range(2, 12)],
            "run_2.dat": [point(first, 2, "line", 1, "2-11")],
        }
        log = []
        for name, points in runs.items():
            if drop:
                points = [entry for entry in points if f"\x01f\x02{drop}\x01" not in entry]
            (self.runs / name).write_text("# SystemC::Coverage-3\n" + "".join(points))
            log += [f"coverage data written to {self.runs / name}", f"run_case: {name[:-4]}: passed, 4 checks passed, "
                    "0 failed, 1.0 s wall"]
        log.append(f"{len(runs)} passed, 0 failed")
        self.log.write_text("\n".join(log) + "\n")

    def check(self, environment=None):
        command = [sys.executable, str(CHECK), "--runs", str(self.runs), "--cases-log", str(self.log),
                   "--output", str(self.output), "--root", str(self.root), "--no-points", str(self.no_points)]
        result = subprocess.run(command + [str(path) for path in self.rtl], capture_output=True, text=True,
                                env=environment)
        print(result.stdout + result.stderr)
        return result


@pytest.fixture
def inputs(tmp_path):
    return Inputs(tmp_path)


def test_full_coverage_passes(inputs):
    inputs.write_runs()
    result = inputs.check()
    assert result.returncode == 0
    assert "line coverage 100.00 % (20/20) meets 90 %" in result.stdout
    assert "no points: rtl/types_pkg.sv (types only)" in result.stdout


def test_threshold(inputs):
    # 18 of 20 lines meet the figure itself, 17 do not
    inputs.write_runs(missed=2)
    result = inputs.check()
    assert result.returncode == 0
    assert "line coverage 90.00 % (18/20) meets 90 %" in result.stdout
    assert "rtl/second.sv (2): 10-11" in result.stdout

    inputs.write_runs(missed=3)
    result = inputs.check()
    assert result.returncode == 1
    assert "FAIL line coverage 85.00 % (17/20) is below 90 %" in result.stdout


def test_removed_file_counts_fail(inputs):
    inputs.write_runs(drop=inputs.rtl[1])
    result = inputs.check()
    assert result.returncode == 1
    assert "FAIL no coverage points in rtl/second.sv" in result.stdout


def test_missing_tool_fails(inputs):
    inputs.write_runs()
    path = os.pathsep.join(folder for folder in os.environ["PATH"].split(os.pathsep)
                           if not (Path(folder) / "verilator_coverage").exists())
    result = inputs.check(dict(os.environ, PATH=path))
    assert result.returncode == 1
    assert "FAIL verilator_coverage not found" in result.stdout


def test_missing_data_fails(inputs):
    inputs.write_runs()
    (inputs.runs / "run_2.dat").unlink()
    result = inputs.check()
    assert result.returncode == 1
    assert "FAIL written data missing" in result.stdout

    for path in inputs.runs.glob("*.dat"):
        path.unlink()
    result = inputs.check()
    assert result.returncode == 1
    assert "FAIL no coverage data in" in result.stdout


def test_failed_run_fails(inputs):
    inputs.write_runs()
    inputs.log.write_text(inputs.log.read_text().replace("run_case: run_2: passed", "run_case: run_2: FAILED")
                          .replace("2 passed, 0 failed", "1 passed, 1 failed"))
    result = inputs.check()
    assert result.returncode == 1
    assert "FAIL 1 runs failed: run_2" in result.stdout


def test_unparsed_line_fails(inputs):
    inputs.write_runs()
    with (inputs.runs / "run_1.dat").open("a") as data:
        data.write("C 'truncated\n")
    result = inputs.check()
    assert result.returncode == 1
    assert "run_1.dat:13: unparsed line" in result.stdout


def test_stale_no_points_entry_fails(inputs):
    inputs.write_runs()
    inputs.no_points.write_text("rtl/types_pkg.sv types only\nrtl/first.sv no points\n")
    result = inputs.check()
    assert result.returncode == 1
    assert "lists files with points or not compiled" in result.stdout
