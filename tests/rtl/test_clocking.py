"""Unit tests of the edge clock restart sequencer"""

import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

from unit_benches import UNIT_BUILD, UnitBenches  # noqa: E402

BUILD = UNIT_BUILD / "clocking"

BUILD_TIMEOUT = 600

# Bench name, then the design files it needs after the library
BENCH_FILES = {
    "tb_eclk_restart": ["top/clocking.sv"],
}

# Planted faults: bench, file, the line as it is, the line with the fault
FAULTS = {
    "output_voter_reads_copy0_twice": ("tb_eclk_restart", "top/clocking.sv",
                                       "tmr_vote #(.WIDTH(1)) voter0 (.a(copy0), .b(copy1), .c(copy2), .voted(q));",
                                       "tmr_vote #(.WIDTH(1)) voter0 (.a(copy0), .b(copy1), .c(copy0), .voted(q));"),
    "release_one_cycle_late": ("tb_eclk_restart", "top/clocking.sv",
                               "tmr_reset_sync #(.STAGES(2)) reset_sync",
                               "tmr_reset_sync #(.STAGES(3)) reset_sync"),
    "request_level_restarts": ("tb_eclk_restart", "top/clocking.sv",
                               "assign request_edge = request_now && !request_last;",
                               "assign request_edge = request_now;"),
}


UNITS = UnitBenches("clocking", BUILD, BENCH_FILES, FAULTS, BUILD_TIMEOUT)


@pytest.fixture(scope="session")
def outcome(pytestconfig):
    return UNITS.run_all(pytestconfig)


@pytest.mark.parametrize("bench", list(BENCH_FILES))
def test_clocking_bench(outcome, bench):
    status, message = outcome["bench", bench]
    assert status == "pass", f"{bench}:\n{message}"


@pytest.mark.parametrize("fault", list(FAULTS))
def test_clocking_fault_is_caught(outcome, fault):
    status, message = outcome["fault", fault]
    assert status == "fail", f"{fault} was not caught ({status}):\n{message}"
