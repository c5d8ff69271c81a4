"""Copy regions and the placement check"""

import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "flow"))

from floorplan import ebr_tile  # noqa: E402
from tmr_regions import CENTRAL_REGIONS, STRIPE_PERIOD, stripe_copy  # noqa: E402
import unit_regions  # noqa: E402

MEMORIES = {
    "core.engine.gen_sector[5].store.correction_table.memory.0.0": "DP16KD",
    "core.engine.gen_sector[12].store.gen_block[2].block.memory": "PDPW16KD",
    "core.engine.gen_sector[3].gen_buffer.buffer.seed_memory.memory.0.1": "DP16KD",
    "core.right_side.g_sector[4].sector.fifo.gen_output.gen_block[1].block": "PDPW16KD",
    "core.engine.control.sector_counters.counter_memory.memory.0.0": "DP16KD",
}


def flip_flop(x, y, copy, slot=0):
    return {"type": "TRELLIS_FF", "attributes": {"NEXTPNR_BEL": f"X{x}/Y{y}/SLICEA.FF{slot}",
                                                 "tmr_copy": f"{copy:032b}"}}


def lut_ram(x, y, part="DPRAM_COMB0"):
    kind = "TRELLIS_RAMW" if part == "RAMW_SLICE" else "TRELLIS_COMB"
    return {"type": kind, "attributes": {"NEXTPNR_BEL": f"X{x}/Y{y}/SLICEA.K0"}}


def block_ram(kind, x, y):
    return {"type": kind, "attributes": {"NEXTPNR_BEL": f"X{x}/Y{y}/EBR0"}}


def placed_design(tmp_path, cells):
    document = {"modules": {"coinc_top": {"attributes": {"top": "00000000000000000000000000000001"},
                                          "cells": cells}}}
    path = tmp_path / "placed.json"
    path.write_text(json.dumps(document))
    return path


def good_cells():
    cells = {}
    for copy, (_, x0, y0, _, _) in enumerate(CENTRAL_REGIONS):
        cells[f"core.engine.control.time_reg.copy{copy}_TRELLIS_FF_Q"] = flip_flop(x0 + 1, y0 + 1, copy)
    for copy, x in enumerate((2, 5, 8)):
        cells[f"core.left_side.g_lane[0].lane.state_reg.copy{copy}_TRELLIS_FF_Q"] = flip_flop(x, 40, copy)
    for name, kind in MEMORIES.items():
        cells[name] = block_ram(kind, *ebr_tile(name))
    for copy, x in enumerate((20, 23, 26)):
        for part in ("DPRAM_COMB0", "DPRAM_COMB3", "RAMW_SLICE"):
            cells[f"core.left_side.check.latency_ram.copy{copy}_ram.0.1${part}"] = lut_ram(x, 30, part)
    return cells


def run_check(path, expect=None):
    result = subprocess.run([sys.executable, str(ROOT / "flow" / "check_placement.py"), str(path)],
                            capture_output=True, text=True)
    print(result.stdout)
    if expect:
        assert expect in result.stdout
    return result.returncode


def test_stripes_keep_copies_two_columns_apart():
    columns = range(2, 2 + 3 * STRIPE_PERIOD)
    for first in columns:
        for second in columns:
            a, b = stripe_copy(first), stripe_copy(second)
            if a is not None and b is not None and a != b:
                assert abs(first - second) >= 2, (first, second)


def test_every_copy_has_a_stripe_in_each_period():
    for start in range(2, 120):
        found = {stripe_copy(x) for x in range(start, start + STRIPE_PERIOD)}
        assert {0, 1, 2} <= found


def test_check_accepts_copies_in_their_regions(tmp_path):
    assert run_check(placed_design(tmp_path, good_cells()), "block RAMs: 5, 0 off their floorplan sites") == 0


def test_check_rejects_a_block_ram_off_its_site(tmp_path):
    cells = good_cells()
    name = "core.engine.gen_sector[12].store.gen_block[2].block.memory"
    x, y = ebr_tile(name)
    cells[name] = block_ram("PDPW16KD", x, y - 12)
    assert run_check(placed_design(tmp_path, cells), "block RAMs: 5, 1 off their floorplan sites") == 1
    cells[name] = block_ram("PDPW16KD", x, y)
    name = "core.right_side.g_sector[4].sector.fifo.gen_output.gen_block[1].block"
    cells[name] = block_ram("PDPW16KD", *ebr_tile("core.right_side.g_sector[4].sector.fifo.gen_output.gen_block[0].block"))
    assert run_check(placed_design(tmp_path, cells), "block RAMs: 5, 1 off their floorplan sites") == 1


def test_check_refuses_a_design_without_block_rams(tmp_path):
    cells = {name: cell for name, cell in good_cells().items() if name not in MEMORIES}
    assert run_check(placed_design(tmp_path, cells), "block RAMs: 0, 0 off their floorplan sites") == 1


def test_check_rejects_a_local_copy_in_a_free_column(tmp_path):
    cells = good_cells()
    cells["core.left_side.g_lane[0].lane.state_reg.copy1_TRELLIS_FF_Q"] = flip_flop(4, 40, 1)
    assert run_check(placed_design(tmp_path, cells)) == 1


def test_check_rejects_a_central_copy_outside_its_block(tmp_path):
    cells = good_cells()
    _, x0, y0, _, _ = CENTRAL_REGIONS[2]
    cells["core.engine.control.time_reg.copy2_TRELLIS_FF_Q"] = flip_flop(x0 - 1, y0 + 1, 2)
    assert run_check(placed_design(tmp_path, cells)) == 1


def test_check_rejects_copies_side_by_side(tmp_path):
    cells = good_cells()
    cells["core.left_side.g_lane[0].lane.state_reg.copy0_TRELLIS_FF_Q"] = flip_flop(3, 40, 0)
    cells["core.left_side.g_lane[0].lane.state_reg.copy1_TRELLIS_FF_Q"] = flip_flop(5, 41, 1)
    assert run_check(placed_design(tmp_path, cells)) == 0
    cells["core.left_side.g_lane[0].lane.state_reg.copy1_TRELLIS_FF_Q"] = flip_flop(4, 41, 1)
    assert run_check(placed_design(tmp_path, cells), "1 of 6 copy pairs closer than 2 tiles") == 1


def test_check_refuses_an_unplaced_design(tmp_path):
    assert run_check(placed_design(tmp_path, {})) == 1


def test_check_reads_the_placement_left_for_the_router(tmp_path):
    placement = {name: [cell["attributes"]["NEXTPNR_BEL"], cell["type"], cell["attributes"].get("tmr_copy")]
                 for name, cell in good_cells().items()}
    path = tmp_path / "placement.json"
    path.write_text(json.dumps({"placement": placement}))
    assert run_check(path, "0 outside their region") == 0
    placement["core.left_side.g_lane[0].lane.state_reg.copy2_TRELLIS_FF_Q"][0] = "X10/Y40/SLICEA.FF0"
    path.write_text(json.dumps({"placement": placement}))
    assert run_check(path, "1 outside their region") == 1


def unit_copies(unit, count, x, y):
    """Copy flip-flop names of one unit and their tiles in a placement without regions."""
    copies, positions = {}, {}
    for bit in range(count):
        for copy in range(3):
            name = f"{unit}.state{bit // 10}_reg.copy{copy}_TRELLIS_FF_Q_{bit % 10}"
            copies[name] = copy
            positions[name] = (x + bit % 5, y + bit // 5 % 8)
    return copies, positions


def device_tiles():
    """Flip-flop tiles of a small die with one block RAM row."""
    return {(x, y) for x in range(1, 61) for y in range(1, 41) if y != 20}


def derived_table(tmp_path):
    copies, positions = {}, {}
    for unit, count, x, y in (("core.engine.gen_sector[3].store", 31, 10, 10),
                              ("core.engine.gen_matcher[2]", 33, 14, 12),
                              ("core.network", 400, 45, 25),
                              ("core.engine.control", 40, 30, 20),
                              ("core.g_single_stage[5]", 2, 30, 30)):
        more_copies, more_positions = unit_copies(unit, count, x, y)
        copies.update(more_copies)
        positions.update(more_positions)
    clusters = unit_regions.derive(copies, positions, device_tiles())
    path = tmp_path / "copy_regions.json"
    unit_regions.write(clusters, path)
    return clusters, copies, path


def test_unit_regions_hold_their_copies_apart_and_never_overlap(tmp_path):
    clusters, _, _ = derived_table(tmp_path)
    sites = device_tiles()
    bands = []
    for cluster in clusters:
        regions = cluster["regions"]
        needed = unit_regions.tiles_needed(cluster["flip_flops"])
        for first in range(3):
            x0, y0, x1, y1 = regions[first]
            assert sum((x, y) in sites for x in range(x0, x1 + 1) for y in range(y0, y1 + 1)) >= needed
            for second in range(first + 1, 3):
                assert unit_regions.rectangle_distance(regions[first], regions[second]) >= 2
        bands.extend(regions)
    for first in range(len(bands)):
        for second in range(first + 1, len(bands)):
            a, b = bands[first], bands[second]
            assert a[2] < b[0] or b[2] < a[0] or a[3] < b[1] or b[3] < a[1], (a, b)


def test_large_unit_is_split_into_parts(tmp_path):
    clusters, _, _ = derived_table(tmp_path)
    network = [cluster for cluster in clusters if cluster["unit"] == "network"]
    assert len(network) > 1
    assert sum(cluster["flip_flops"] for cluster in network) == 400
    assert all(cluster["flip_flops"] <= unit_regions.CLUSTER_LIMIT for cluster in network)


def test_unit_regions_lie_beside_their_unit(tmp_path):
    clusters, _, _ = derived_table(tmp_path)
    store = next(cluster for cluster in clusters if cluster["unit"] == "sector store 3")
    assert store["distance"] <= 6


def unit_design(tmp_path, clusters, copies, move=None):
    """Placed design with every copy flip-flop in its unit region, one of them moved if asked."""
    table = unit_regions.load(tmp_path / "copy_regions.json")
    cells = {name: block_ram(kind, *ebr_tile(name)) for name, kind in MEMORIES.items()}
    for copy, x in enumerate((20, 23, 26)):
        cells[f"core.left_side.check.latency_ram.copy{copy}_ram.0.1$DPRAM_COMB0"] = lut_ram(x, 30)
    slots = {}
    for name, copy in sorted(copies.items()):
        x0, y0, x1, y1 = clusters[table["registers"][unit_regions.register_key(name)]]["regions"][copy]
        slot = slots.setdefault((x0, y0, copy), 0)
        tiles = [(x, y) for y in range(y0, y1 + 1) for x in range(x0, x1 + 1)]
        x, y = tiles[slot // 5 % len(tiles)]
        slots[(x0, y0, copy)] += 1
        if name == move:
            x = x1 + 1
        cells[name] = flip_flop(x, y, copy, slot % 5)
    return placed_design(tmp_path, cells)


def run_unit_check(path, table, expect=None):
    result = subprocess.run([sys.executable, str(ROOT / "flow" / "check_placement.py"), str(path),
                             "--regions", str(table)], capture_output=True, text=True)
    print(result.stdout, result.stderr)
    if expect:
        assert expect in result.stdout
    return result.returncode


def test_check_accepts_copies_in_their_unit_regions(tmp_path):
    clusters, copies, table = derived_table(tmp_path)
    path = unit_design(tmp_path, clusters, copies)
    assert run_unit_check(path, table, "0 with copy regions closer than 2 tiles") == 0


def test_check_rejects_a_copy_outside_its_unit_region(tmp_path):
    clusters, copies, table = derived_table(tmp_path)
    path = unit_design(tmp_path, clusters, copies, move="core.network.state7_reg.copy1_TRELLIS_FF_Q_7")
    assert run_unit_check(path, table, "copy flip-flops, 1 outside their region") == 1


def test_check_rejects_unit_regions_side_by_side(tmp_path):
    clusters, copies, table = derived_table(tmp_path)
    path = unit_design(tmp_path, clusters, copies)
    document = json.loads(table.read_text())
    x0, y0, x1, y1 = document["clusters"][0]["regions"][0]
    document["clusters"][0]["regions"][1] = [x1 + 1, y0, x1 + 1 + x1 - x0, y1]
    table.write_text(json.dumps(document))
    assert run_unit_check(path, table, "1 with copy regions closer than 2 tiles") == 1


def test_check_rejects_a_register_without_a_unit_region(tmp_path):
    clusters, copies, table = derived_table(tmp_path)
    path = unit_design(tmp_path, clusters, copies)
    document = json.loads(table.read_text())
    del document["registers"]["core.g_single_stage[5].state0_reg"]
    table.write_text(json.dumps(document))
    assert run_unit_check(path, table, "6 outside their region") == 1


def test_check_refuses_a_table_of_another_kind(tmp_path):
    _, _, table = derived_table(tmp_path)
    table.write_text(json.dumps({"clusters": [], "registers": {}}))
    path = placed_design(tmp_path, good_cells())
    assert run_unit_check(path, table) != 0


def test_check_draws_the_unit_regions(tmp_path):
    clusters, copies, table = derived_table(tmp_path)
    path = unit_design(tmp_path, clusters, copies)
    picture = tmp_path / "placement.png"
    result = subprocess.run([sys.executable, str(ROOT / "flow" / "check_placement.py"), str(path),
                             "--regions", str(table), "--picture", str(picture)], capture_output=True, text=True)
    print(result.stdout)
    assert result.returncode == 0
    assert picture.read_bytes().startswith(b"\x89PNG")


def test_check_rejects_lut_ram_copies_side_by_side(tmp_path):
    cells = good_cells()
    assert run_check(placed_design(tmp_path, cells), "voted LUT RAMs: 1 memories, 0 of 3 copy pairs") == 0
    cells["core.left_side.check.latency_ram.copy1_ram.0.1$RAMW_SLICE"] = lut_ram(21, 31, "RAMW_SLICE")
    assert run_check(placed_design(tmp_path, cells), "voted LUT RAMs: 1 memories, 1 of 3 copy pairs") == 1


def test_check_refuses_a_design_without_voted_lut_rams(tmp_path):
    cells = {name: cell for name, cell in good_cells().items() if "_ram." not in name}
    assert run_check(placed_design(tmp_path, cells), "voted LUT RAMs: 0 memories") == 1
