"""Unit tests of the engine counters, the register write path and the list-mode count"""

import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

from unit_benches import RTL, UNIT_BUILD, UnitBenches  # noqa: E402

BUILD = UNIT_BUILD / "engine_units"

BUILD_TIMEOUT = 600

# Bench name, then the design files it needs after the library
BENCH_FILES = {
    "tb_counter_bank": ["engine/counter_bank.sv"],
    "tb_engine_host": ["engine/engine_pkg.sv", "engine/counter_bank.sv", "engine/engine_control.sv"],
    "tb_register_bridge": ["net/register_bridge.sv"],
    "tb_rate_counter": ["engine/store_ecc_pkg.sv", "engine/store_syndrome.sv", "engine/rate_common.sv",
                        "engine/rate_counter.sv"],
    "tb_list_framer": ["net/list_framer.sv"],
}

# Planted faults: bench, file, the line as it is, the line with the fault
FAULTS = {
    "host_write_unchecked": ("tb_engine_host", "engine/engine_control.sv",
                             "assign host_write   = request_write && request_intact && !reset;",
                             "assign host_write   = request_write && !reset;"),
    "bridge_reads_protocol_word": ("tb_register_bridge", "net/register_bridge.sv",
                                   "assign target_wdata[domain]   = request_wdata;",
                                   "assign target_wdata[domain]   = req_wdata;"),
    "bridge_keeps_dropped_answer": ("tb_register_bridge", "net/register_bridge.sv",
                                    "|| round_end[domain] || parked[domain]",
                                    "|| parked[domain]"),
    "bridge_drops_at_first_reset": ("tb_register_bridge", "net/register_bridge.sv",
                                    "assign port_drop   = target_pending && !target_done[domain] && draining;",
                                    "assign port_drop   = target_pending && !target_done[domain] && target_reset[domain];"),
    "bridge_never_parks": ("tb_register_bridge", "net/register_bridge.sv",
                           "assign parking  = stopped && stop_count",
                           "assign parking  = 1'b0 && stop_count"),
    "bridge_opens_parked_crossing": ("tb_register_bridge", "net/register_bridge.sv",
                                     "!reset_seen && target_locked[domain] && !parked[domain];",
                                     "!reset_seen && target_locked[domain];"),
    "guard_answers_busy": ("tb_engine_host", "engine/engine_control.sv",
                           "reg_status <= !host_done[correction_address[12:9]] ? STATUS_UNKNOWN",
                           "reg_status <= !host_done[correction_address[12:9]] ? STATUS_BUSY"),
    "rate_guard_answers_busy": ("tb_engine_host", "engine/engine_control.sv",
                                "reg_status <= !rate_done ? STATUS_UNKNOWN",
                                "reg_status <= !rate_done ? STATUS_BUSY"),
    "write_judged_in_done_cycle": ("tb_engine_host", "engine/engine_control.sv",
                                   ": (request_checked ? STATUS_OK : STATUS_BUSY);",
                                   ": (request_intact ? STATUS_OK : STATUS_BUSY);"),
    "counter_address_unchecked": ("tb_engine_host", "engine/engine_control.sv",
                                  "reg_status <= address_intact ? STATUS_OK : STATUS_BUSY;",
                                  "reg_status <= STATUS_OK;"),
    "list_count_every_cycle": ("tb_list_framer", "net/list_framer.sv",
                               "assign loaded = word_index != index_before && word_index != '0 && index_before < frame_count;",
                               "assign loaded = index_before < frame_count;"),
    "bank_clear_ignores_reset": ("tb_counter_bank", "engine/counter_bank.sv",
                                 ".clk, .reset(reset || clear), .enable(1'b1),\n        .d((primed[1]",
                                 ".clk, .reset(clear), .enable(1'b1),\n        .d((primed[1]"),
    "pair_drops_eight_bits": ("tb_counter_bank", "engine/counter_bank.sv",
                              "TOTAL_BITS [TOTALS] = '{8, 8, 10, 13, 9, 13, 13},",
                              "TOTAL_BITS [TOTALS] = '{8, 8, 8, 13, 9, 13, 13},"),
    "rate_read_ignores_address_parity": ("tb_engine_host", "engine/engine_control.sv",
                                         "assign rate_ok = rate_answer_ok[request_address[12:9]] && address_intact;",
                                         "assign rate_ok = rate_answer_ok[request_address[12:9]];"),
    "rate_read_slot_after_increment": ("tb_rate_counter", "engine/rate_common.sv",
                                       "assign read_slot = slice_cycle == 4'd3 && !clearing;",
                                       "assign read_slot = slice_cycle == 4'd6 && !clearing;"),
    "rate_repeat_counted": ("tb_rate_counter", "engine/rate_counter.sv",
                            "ecc_corrected     <= valid2 && !repeated && stored_odd;",
                            "ecc_corrected     <= valid2 && stored_odd;"),
    "rate_scrub_steps_past_host_read": ("tb_rate_counter", "engine/rate_common.sv",
                                        "assign scrub_token = read_slot && !host_due;",
                                        "assign scrub_token = read_slot;"),
    "rate_no_saturation": ("tb_rate_counter", "engine/rate_counter.sv",
                           "assign sum       = base[27:0] + 28'(increment2 && !saturated);",
                           "assign sum       = base[27:0] + 28'(increment2);"),
}


UNITS = UnitBenches("engine units", BUILD, BENCH_FILES, FAULTS, BUILD_TIMEOUT)


@pytest.fixture(scope="session")
def outcome(pytestconfig):
    return UNITS.run_all(pytestconfig)


@pytest.mark.parametrize("bench", list(BENCH_FILES))
def test_engine_bench(outcome, bench):
    status, message = outcome["bench", bench]
    assert status == "pass", f"{bench}:\n{message}"


@pytest.mark.parametrize("fault", list(FAULTS))
def test_engine_fault_is_caught(outcome, fault):
    status, message = outcome["fault", fault]
    assert status == "fail", f"{fault} was not caught ({status}):\n{message}"
