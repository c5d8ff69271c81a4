"""Smoke case on the synthesized core"""

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
RUNNER = ROOT / "tb" / "netlist" / "run_netlist.py"
NETLIST = ROOT / "build" / "netlist" / "coinc_core.v"

# The XOR in the event merge that gives check bit 59 of every pair word, made 0 where C is 1 and D is 0
CHANGED_LUT = ("\\merge.pair_data_TRELLIS_FF_Q_28_DI_LUT4_Z", "4")


def run(arguments):
    print(f"running {RUNNER.name} {' '.join(arguments)}", flush=True)
    result = subprocess.run([sys.executable, str(RUNNER)] + arguments, capture_output=True, text=True)
    print(result.stdout[-20000:])
    print(result.stderr[-5000:])
    return result


@pytest.mark.long
def test_smoke_on_netlist():
    result = run(["smoke"])
    assert result.returncode == 0, "smoke failed on the netlist"
    assert "smoke on the netlist: passed" in result.stdout


@pytest.mark.long
def test_changed_lut_fails_smoke():
    # Reuse the netlist of the test above, which must be there
    assert NETLIST.exists(), f"no netlist {NETLIST}, run test_smoke_on_netlist first"
    result = run(["smoke", "--netlist", str(NETLIST), "--change-lut", *CHANGED_LUT])
    assert f"LUT4 {CHANGED_LUT[0]}: INIT" in result.stdout, "the LUT was not changed"
    assert result.returncode != 0, "smoke passed with a changed LUT"
    assert "smoke on the netlist: FAILED" in result.stdout
