"""Four-state run on a core with one reset removed"""

import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
RUNNER = ROOT / "tb" / "four_state" / "run_four_state.py"
BUILD = Path(os.environ.get("BUILD", ROOT / "build")) / "four_state_dropped"

# The LED activity counter, a plain register that holds its value between ticks
DROPPED = ("net_top$coinc_core.network", "activity_count")
RELEASE_PS = 1_500_000


def core_sources():
    result = subprocess.run(["make", "-s", "-C", str(ROOT), "print-core"], capture_output=True, text=True)
    files = result.stdout.split()
    assert result.returncode == 0 and "rtl/core/coinc_core.sv" in files, f"cannot list the core: {result.stderr}"
    return files


@pytest.mark.long
def test_dropped_reset_is_caught():
    # Reuse the converted core of make four-state when given, else convert it here
    given = os.environ.get("FOUR_STATE_NETLIST")
    source = ["--netlist", given] if given else core_sources()
    arguments = [sys.executable, str(RUNNER), "--build", str(BUILD), "--drop-reset", *DROPPED,
                 "--run-ps", "3000000"] + source
    print(f"running {RUNNER.name} with the reset of {'.'.join(DROPPED)} removed", flush=True)
    result = subprocess.run(arguments, cwd=ROOT, capture_output=True, text=True)
    print(result.stdout[-10000:])
    print(result.stderr[-3000:])

    assert f"{DROPPED[0]}.{DROPPED[1]}: reset" in result.stdout, "the reset was not removed"
    assert result.returncode != 0, "the check passed with a register left without its reset"
    failures = re.findall(r"^four_state: FAIL (\d+) ps (\S+) = ", result.stdout, re.M)
    assert failures, "no unknown port reported"
    assert [name for _, name in failures] == ["led"], f"other ports reported: {failures}"
    assert int(failures[0][0]) > RELEASE_PS, "reported before the reset ended"
