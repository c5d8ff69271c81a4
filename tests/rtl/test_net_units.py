"""Unit tests of the SDRAM burst buffer and the PAUSE path"""

import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

from unit_benches import UNIT_BUILD, UnitBenches  # noqa: E402

BUILD = UNIT_BUILD / "net_units"

BUILD_TIMEOUT = 600

# Bench name, then the design files it needs after the library
BENCH_FILES = {
    "tb_sdram_buffer": ["net/buffer_fifo.sv", "net/sdram_controller.sv", "net/sdram_buffer.sv"],
    "tb_pause": ["net/ethernet_crc.sv", "net/pause_detect.sv", "net/ethernet_tx.sv"],
}

# Planted faults: bench, file, the line as it is, the line with the fault
FAULTS = {
    "write_before_trcd": ("tb_sdram_buffer", "net/sdram_controller.sv",
                          "localparam int FIRST_BURST   = 3;",
                          "localparam int FIRST_BURST   = 2;"),
    "refresh_too_rare": ("tb_sdram_buffer", "net/sdram_controller.sv",
                         "parameter int REFRESH_CYCLES = 936,",
                         "parameter int REFRESH_CYCLES = 977,"),
    "capture_one_late": ("tb_sdram_buffer", "net/sdram_controller.sv",
                         "localparam int PIPE        = READ_LATENCY + 2;",
                         "localparam int PIPE        = READ_LATENCY + 3;"),
    "move_during_read": ("tb_sdram_buffer", "net/sdram_controller.sv",
                         "&& beat_pipe_next == '0;",
                         ";"),
    "bypass_while_held": ("tb_sdram_buffer", "net/sdram_buffer.sv",
                          "assign bypass    = empty && in_valid && out_ready;",
                          "assign bypass    = in_valid && out_ready && read_count == '0;"),
    "move_past_ring": ("tb_sdram_buffer", "net/sdram_buffer.sv",
                       "assign move      = ring_empty && stage_valid && !reserved_full;",
                       "assign move      = (ring_empty || write_pop) && stage_valid && !reserved_full;"),
    "pause_in_quanta": ("tb_pause", "net/ethernet_tx.sv",
                        ".d(pause_valid ? {pause_quanta, 6'd0} : pause_time - 22'(pause_time != '0)),",
                        ".d(pause_valid ? 22'(pause_quanta) : pause_time - 22'(pause_time != '0)),"),
    "pause_local_ignored": ("tb_pause", "net/pause_detect.sv",
                            "assign pause_valid  = dst_valid && (dst_data[63:16] == station_mac || dst_data[63:16] == PAUSE_MAC);",
                            "assign pause_valid  = dst_valid && dst_data[63:16] == PAUSE_MAC;"),
    "pause_opcode_ignored": ("tb_pause", "net/pause_detect.sv",
                             "      5'd15:   expected = 8'h01;",
                             "      5'd15:   expected = data;"),
}


UNITS = UnitBenches("net units", BUILD, BENCH_FILES, FAULTS, BUILD_TIMEOUT)


@pytest.fixture(scope="session")
def outcome(pytestconfig):
    return UNITS.run_all(pytestconfig)


@pytest.mark.parametrize("bench", list(BENCH_FILES))
def test_net_bench(outcome, bench):
    status, message = outcome["bench", bench]
    assert status == "pass", f"{bench}:\n{message}"


@pytest.mark.parametrize("fault", list(FAULTS))
def test_net_fault_is_caught(outcome, fault):
    status, message = outcome["fault", fault]
    assert status == "fail", f"{fault} was not caught ({status}):\n{message}"
