"""Hand-placed cells of the search lane, simulated with the vendor-neutral Yosys cell models"""

import os
import re
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
LANE = ROOT / "rtl" / "engine" / "search_lane.sv"
BENCH = Path(__file__).resolve().parent / "tb_lane_cells.v"
BUILD = ROOT / (os.environ.get("BUILD") or "build") / "rtltests" / "lane_cells"
TIMEOUT = 300
VECTORS = 100000
DONE = re.compile(r"^tb_lane_cells: done, (\d+) vectors, (\d+) errors$", re.M)


def log(message):
    print(f"lane_cells: {message}", flush=True)


def cell_library():
    """LUT4, LUT2, PFUMX, L6MUX21 and CCU2C from the Yosys ECP5 models, without timing"""
    datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True,
                            check=True).stdout.strip()
    text = (Path(datdir) / "ecp5" / "common_sim.vh").read_text()
    text += (Path(datdir) / "ecp5" / "ccu2c_sim.vh").read_text()
    text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)
    modules = []
    for name in ("LUT4", "LUT2", "PFUMX", "L6MUX21", "CCU2C"):
        found = re.search(r"^(?:\(\*[^)]*\)\s*)?module\s+%s\b.*?^endmodule" % name, text, re.S | re.M)
        if not found:
            raise RuntimeError(f"no model of {name} in the Yosys ECP5 library")
        modules.append(found.group(0))
    return "\n\n".join(modules) + "\n"


def lane_cells(text):
    """The cell modules of the lane file, ahead of its black-box declarations"""
    start = text.find("module select_subtract")
    end = text.find("// Wide multiplexers of the ECP5 slice")
    if start < 0 or end < 0:
        raise RuntimeError("cell modules not found in search_lane.sv")
    body = text[start:end]
    return body[:body.rindex("`ifdef SYNTHESIS")]


def simulate(folder, cells):
    if not shutil.which("iverilog") or not shutil.which("vvp"):
        pytest.fail("iverilog is not installed")
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "cells.v").write_text("`define SYNTHESIS\n" + cells + "`undef SYNTHESIS\n")
    (folder / "library.v").write_text(cell_library())
    log(f"building {folder.name}")
    subprocess.run(["iverilog", "-g2012", "-o", str(folder / "bench.vvp"), "-s", "tb_lane_cells",
                    str(BENCH), str(folder / "cells.v"), str(folder / "library.v")],
                   check=True, timeout=TIMEOUT)
    log(f"running {folder.name}")
    result = subprocess.run(["vvp", "-n", str(folder / "bench.vvp"), f"+vectors={VECTORS}"],
                            capture_output=True, text=True, timeout=TIMEOUT)
    print(result.stdout, flush=True)
    done = DONE.search(result.stdout)
    if result.returncode != 0 or not done:
        pytest.fail(f"{folder.name}: the bench did not finish\n{result.stderr}")
    return int(done.group(1)), int(done.group(2))


def test_lane_cells_match_arithmetic():
    vectors, errors = simulate(BUILD / "clean", lane_cells(LANE.read_text()))
    assert vectors == VECTORS
    assert errors == 0


def test_bench_catches_a_wrong_table():
    cells = lane_cells(LANE.read_text())
    broken = cells.replace("16'h9F6F", "16'h9F6E", 1)
    assert broken != cells, "the top half table of partner_difference was not found"
    vectors, errors = simulate(BUILD / "broken", broken)
    assert vectors == VECTORS
    assert errors > 0
