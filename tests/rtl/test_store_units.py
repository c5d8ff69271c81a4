"""Unit tests of the sector store"""

import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

from unit_benches import UNIT_BUILD, UnitBenches  # noqa: E402

BUILD = UNIT_BUILD / "store_units"

BUILD_TIMEOUT = 900

# Bench name, then the design files it needs after the library
BENCH_FILES = {
    "tb_sector_store": ["engine/engine_pkg.sv", "engine/store_ecc_pkg.sv", "engine/store_syndrome.sv", "engine/store_table.sv",
                        "engine/store_bin_ram.sv", "engine/store_common.sv", "engine/sector_store.sv"],
}

# Planted faults: bench, file, the line as it is, the line with the fault
FAULTS = {
    "booking_read_keeps_sweep_write": (
        "tb_sector_store", "engine/sector_store.sv",
        "read_cancel[side] = pop && booking_at_sweep && booking_side == side[0];",
        "read_cancel[side] = 1'b0;"),
    "sweep_writes_back_collided_read": (
        "tb_sector_store", "engine/sector_store.sv",
        "assign sweep_cancel     = port_clash;",
        "assign sweep_cancel     = '0;"),
    "collided_read_counted": (
        "tb_sector_store", "engine/sector_store.sv",
        "port_reports[e] = ((sweep_check || (book_merge && book_bin[0] == e[1])) && !port_clash[e / 2])",
        "port_reports[e] = (sweep_check || (book_merge && book_bin[0] == e[1]))"),
    "dropped_booking_skips_visit": (
        "tb_sector_store", "engine/sector_store.sv",
        "owed_now[side]     = owed_write[side] && !merge_planned[side] && store_idle;",
        "owed_now[side]     = 1'b0;"),
    "booking_parity_ignored": (
        "tb_sector_store", "engine/sector_store.sv",
        "assign book_intact = !(^{book_parity, book_slice, book_bin, book_negative, book_lane, book_fields});",
        "assign book_intact = 1'b1;"),
    "booking_address_unchecked": (
        "tb_sector_store", "engine/sector_store.sv",
        "assign book_sound = book_intact && book_fits && booking_address == book_bin[9:1] && booking_side == book_bin[0];",
        "assign book_sound = book_intact && book_fits;"),
    "placement_unchecked": (
        "tb_sector_store", "engine/sector_store.sv",
        "assign head_fits    = place_offset[10:3] == '0 && !(place_offset[2] && place_offset[1:0] != '0) && !place_ahead;",
        "assign head_fits    = 1'b1;"),
    "bin_outside_slice_passes": (
        "tb_sector_store", "engine/sector_store.sv",
        "assign head_fits    = place_offset[10:3] == '0 && !(place_offset[2] && place_offset[1:0] != '0) && !place_ahead;",
        "assign head_fits    = !place_ahead;"),
    "slice_far_ahead_passes": (
        "tb_sector_store", "engine/sector_store.sv",
        "assign head_ahead = head_margin[15] && (head_margin[14:6] != '1 || head_margin[5:0] < AHEAD_LOW);",
        "assign head_ahead = 1'b0;"),
    "search_clash_ignored": (
        "tb_sector_store", "engine/sector_store.sv",
        ".d({search_read, search_read && !clear_active, s1_valid, {2{s1_read}} & ~read_clash_held}),",
        ".d({search_read, search_read && !clear_active, s1_valid, {2{s1_read}}}),"),
    "owed_write_clears_current": (
        "tb_sector_store", "engine/sector_store.sv",
        "sweep_keep[e] = (sweep_check || owed_now[e / 2]) && port_fixed[e][0] && !port_bad[e]",
        "sweep_keep[e] = sweep_check && port_fixed[e][0] && !port_bad[e]"),
    "one_correction_a_read": (
        "tb_sector_store", "engine/sector_store.sv",
        "for (int i = 0; i < 5; i++) corrected_sum += {3'd0, corrected_events[i]};",
        "corrected_sum = {3'd0, |corrected_events};"),
    "queue_parity_skips_entry_line": (
        "tb_sector_store", "engine/sector_store.sv",
        "assign entry_word = '{parity: entry_parity ^ bin_parity",
        "assign entry_word = '{parity: (^entry_fields) ^ bin_parity"),
    "queue_parity_skips_bin_line": (
        "tb_sector_store", "engine/sector_store.sv",
        "assign entry_word = '{parity: entry_parity ^ bin_parity",
        "assign entry_word = '{parity: entry_parity ^ (^bin_fields)"),
    "queue_reads_entry_only": (
        "tb_sector_store", "engine/sector_store.sv",
        "assign head         = queue[{copy_select, read_pointer}];",
        "assign head         = queue[{1'b0, read_pointer}];"),
    "queue_copy_not_written": (
        "tb_sector_store", "engine/sector_store.sv",
        "if (p5_valid || p6_valid) queue[queue_address] <= p5_valid ? entry_word : copy_word;",
        "if (p5_valid) queue[queue_address] <= entry_word;"),
    "copy_takes_stage_6_fields": (
        "tb_sector_store", "engine/sector_store.sv",
        "if (p4_valid) entry_line[4] <= entry_line[3];",
        "entry_line[4] <= entry_line[3];"),
    "copy_takes_current_slice": (
        "tb_sector_store", "engine/sector_store.sv",
        "assign copy_word = '{parity: copy_parity, slice: copy_slice,",
        "assign copy_word = '{parity: copy_parity, slice: entry_word.slice,"),
    "pop_upset_booked": (
        "tb_sector_store", "engine/sector_store.sv",
        "assign book_valid  = book_read && (place_copy || (place_sound && pop_sound));",
        "assign book_valid  = book_read && (place_copy || place_sound);"),
    "ahead_upset_booked": (
        "tb_sector_store", "engine/sector_store.sv",
        "assign book_valid  = book_read && (place_copy || (place_sound && pop_sound));",
        "assign book_valid  = book_read && (place_copy || pop_sound);"),
    "copy_retried_forever": (
        "tb_sector_store", "engine/sector_store.sv",
        "assign book_valid  = book_read && (place_copy || (place_sound && pop_sound));",
        "assign book_valid  = book_read && place_sound && pop_sound;"),
    "delay_voter_reads_chain0_twice": (
        "tb_sector_store", "lib/tmr_delay.sv",
        ".c(chain2[STAGES-1]),",
        ".c(chain0[STAGES-1]),"),
    "flag_register_reads_copy1": (
        "tb_sector_store", "lib/tmr_reg.sv",
        "assign q = voted0;",
        "assign q = copy1;"),
    "clearing_stops_halfway": (
        "tb_sector_store", "engine/store_common.sv",
        "if (clear_count == 9'd511) clear_state_next = CLEAR_DONE;",
        "if (clear_count == 9'd255) clear_state_next = CLEAR_DONE;"),
    "write_back_reencodes_held_word": (
        "tb_sector_store", "engine/sector_store.sv",
        "a_wdata[e] = ({36{take_own[e]}} & port_fixed[e]) | ({36{take_other[e]}} & port_fixed[e ^ 1])",
        "a_wdata[e] = ({36{take_own[e]}} & secded29_encode(port_fixed[e][28:0]))"
        " | ({36{take_other[e]}} & secded29_encode(port_fixed[e ^ 1][28:0]))"),
    "moved_slot_reencoded": (
        "tb_sector_store", "engine/sector_store.sv",
        "a_wdata[e] = ({36{take_own[e]}} & port_fixed[e]) | ({36{take_other[e]}} & port_fixed[e ^ 1])",
        "a_wdata[e] = ({36{take_own[e]}} & port_fixed[e])"
        " | ({36{take_other[e]}} & secded29_encode(port_fixed[e ^ 1][28:0]))"),
}


UNITS = UnitBenches("store units", BUILD, BENCH_FILES, FAULTS, BUILD_TIMEOUT)


@pytest.fixture(scope="session")
def outcome(pytestconfig):
    return UNITS.run_all(pytestconfig)


@pytest.mark.parametrize("bench", list(BENCH_FILES))
def test_store_bench(outcome, bench):
    status, message = outcome["bench", bench]
    assert status == "pass", f"{bench}:\n{message}"


@pytest.mark.parametrize("fault", list(FAULTS))
def test_store_fault_is_caught(outcome, fault):
    status, message = outcome["fault", fault]
    assert status == "fail", f"{fault} was not caught ({status}):\n{message}"
