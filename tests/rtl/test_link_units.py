"""Unit tests of the sector join and the link side register path"""

import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

from unit_benches import RTL, UNIT_BUILD, UnitBenches  # noqa: E402

BUILD = UNIT_BUILD / "link_units"

BUILD_TIMEOUT = 900

# Bench name, then the design files it needs after the library
LINK_FILES = sorted(path.relative_to(RTL).as_posix() for path in (RTL / "link").glob("*.sv"))
BENCH_FILES = {
    "tb_sector_join": ["link/sector_join.sv"],
    "tb_link_host": LINK_FILES,
}

# Planted faults: bench, file, the line as it is, the line with the fault
FAULTS = {
    "held_frame_dropped": ("tb_sector_join", "link/sector_join.sv",
                           "frame_done & (join_state.passed | {2{join_state.joined}});",
                           "frame_done & {2{join_state.joined}};"),
    "join_after_second_frame": ("tb_sector_join", "link/sector_join.sv",
                                "    if (conflict && !join_state.joined)\n      join_next.passed = '0;\n",
                                ""),
    "other_number_joins": ("tb_sector_join", "link/sector_join.sv",
                           "      if (!pass_matches) join_next.passed = '0;\n",
                           ""),
    "weight_three_corrected": ("tb_sector_join", "link/sector_join.sv",
                               "assign corrected     = weight == 4'd1 || COLUMN_SET[syndrome];",
                               "assign corrected     = weight == 4'd1 || weight == 4'd3;"),
    "correction_counted_at_turn": ("tb_sector_join", "link/sector_join.sv",
                                   "assign single_taken = refill && rd_valid && !flush;",
                                   "assign single_taken = engine_turn && rd_valid;"),
    "latency_write_unchecked": ("tb_link_host", "link/link_side.sv",
                                ".host_write(request_write && request_intact && !request_refused),",
                                ".host_write(request_write),"),
    "latency_answer_unchecked": ("tb_link_host", "link/link_side.sv",
                                 "reg_status <= answer_intact ? STATUS_OK : STATUS_BUSY;",
                                 "reg_status <= STATUS_OK;"),
    "latency_range_to_97": ("tb_link_host", "link/link_side.sv",
                            "request_value[6:5] == 2'b11 && request_value[4:0] != '0",
                            "request_value[6:5] == 2'b11 && request_value[4:0] > 5'd1"),
    "latency_range_from_minus_1025": ("tb_link_host", "link/link_side.sv",
                                      "|| request_value[15:10] == '1);",
                                      "|| request_value[15:0] >= 16'hFBFF);"),
    "latency_range_to_95": ("tb_link_host", "link/link_side.sv",
                            "request_value[6:5] == 2'b11 && request_value[4:0] != '0",
                            "request_value[6:5] == 2'b11"),
    "latency_range_from_minus_1023": ("tb_link_host", "link/link_side.sv",
                                      "|| request_value[15:10] == '1);",
                                      "|| request_value[15:0] > 16'hFC00);"),
    "latency_refusal_written": ("tb_link_host", "link/link_side.sv",
                                ".host_write(request_write && request_intact && !request_refused),",
                                ".host_write(request_write && request_intact),"),
}


UNITS = UnitBenches("link units", BUILD, BENCH_FILES, FAULTS, BUILD_TIMEOUT)


@pytest.fixture(scope="session")
def outcome(pytestconfig):
    return UNITS.run_all(pytestconfig)


@pytest.mark.parametrize("bench", list(BENCH_FILES))
def test_link_bench(outcome, bench):
    status, message = outcome["bench", bench]
    assert status == "pass", f"{bench}:\n{message}"


@pytest.mark.parametrize("fault", list(FAULTS))
def test_link_fault_is_caught(outcome, fault):
    status, message = outcome["fault", fault]
    assert status == "fail", f"{fault} was not caught ({status}):\n{message}"
