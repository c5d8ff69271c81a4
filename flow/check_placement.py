#!/usr/bin/env python3
"""Placement checks of the triplicated control and a picture of the placement."""

import argparse
import collections
import json
import re
import struct
import sys
import zlib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from floorplan import ebr_tile
from tmr_regions import CENTRAL, CENTRAL_REGIONS, MIN_SEPARATION, copy_index, in_region
import unit_regions

BEL = re.compile(r"X(\d+)/Y(\d+)/")
COPY = re.compile(r"^(?P<path>.*)\.(?:copy|chain)(?P<index>[012])(?:_|\[|$)")
LUTRAM_COPY = re.compile(r"^(?P<path>.*)\.copy(?P<index>[012])_ram\.")

# Colours of the units in the picture
UNITS = [
    ("core.left_side.", (70, 130, 220)),
    ("core.right_side.", (60, 180, 200)),
    ("core.engine.gen_sector", (240, 160, 40)),
    ("core.engine.control.", (220, 40, 40)),
    ("core.engine.", (230, 220, 60)),
    ("core.network.", (90, 190, 90)),
    ("core.commands.", (200, 60, 200)),
    ("core.", (150, 150, 150)),
]


def load_cells(path):
    document = json.loads(Path(path).read_text())
    if "placement" in document:
        # Placement written by hold_regions.py before routing
        cells = {}
        for name, (bel, kind, copy) in document["placement"].items():
            match = BEL.match(bel)
            if match:
                attributes = {"tmr_copy": copy} if copy is not None else {}
                cells[name] = (int(match.group(1)), int(match.group(2)),
                               {"type": kind, "attributes": attributes})
        return cells
    modules = document["modules"]
    top = next(name for name, module in modules.items()
               if str(module.get("attributes", {}).get("top", "0")).strip("0") == "1")
    cells = {}
    for name, cell in modules[top]["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = BEL.match(bel)
        if match:
            cells[name] = (int(match.group(1)), int(match.group(2)), cell)
    return cells


def copy_groups(cells):
    """Flip-flop copies of every triplicated bit, keyed by register path and bit."""
    groups = collections.defaultdict(lambda: [[], [], []])
    for name, (x, y, cell) in cells.items():
        match = COPY.match(name)
        if not match or "FF" not in cell.get("type", "") and "SLICE" not in cell.get("type", ""):
            continue
        groups[match.group("path")][int(match.group("index"))].append((x, y))
    return groups


def lutram_groups(cells):
    """Tiles of the LUT RAM copies of every voted memory, keyed by memory path."""
    groups = collections.defaultdict(lambda: [set(), set(), set()])
    for name, (x, y, cell) in cells.items():
        match = LUTRAM_COPY.match(name)
        if match and cell.get("type") in ("TRELLIS_COMB", "TRELLIS_RAMW", "TRELLIS_DPR16X4"):
            groups[match.group("path")][int(match.group("index"))].add((x, y))
    return groups


def close_pairs(groups):
    """Copy pairs of each group whose nearest cells lie closer than the separation."""
    close = []
    for path, copies in sorted(groups.items()):
        if any(not places for places in copies):
            continue
        for first in range(3):
            for second in range(first + 1, 3):
                distance = min(max(abs(ax - bx), abs(ay - by))
                               for ax, ay in copies[first] for bx, by in copies[second])
                if distance < MIN_SEPARATION:
                    close.append((path, first, second, distance))
    return close


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                           + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


class Canvas:
    """Tile picture of the die, one square of scale pixels a tile."""

    def __init__(self, cells, scale=4):
        self.scale = scale
        self.width = (max(x for x, _, _ in cells.values()) + 2) * scale
        self.height = (max(y for _, y, _ in cells.values()) + 2) * scale
        self.pixels = [[255] * (self.width * 3) for _ in range(self.height)]

    def paint(self, x, y, colour):
        for dy in range(self.scale - 1):
            row = self.pixels[y * self.scale + dy]
            for dx in range(self.scale - 1):
                base = (x * self.scale + dx) * 3
                row[base:base + 3] = colour

    def write(self, path):
        write_png(path, self.width, self.height, self.pixels)


def draw(cells, regions, path, scale=4):
    canvas = Canvas(cells, scale)
    paint = canvas.paint

    # Outline the control regions
    for _, x0, y0, x1, y1 in regions:
        for x in range(x0, x1 + 1):
            for y in (y0, y1):
                paint(x, y, (0, 0, 0))
        for y in range(y0, y1 + 1):
            for x in (x0, x1):
                paint(x, y, (0, 0, 0))

    # Colour cells by unit
    for name, (x, y, _) in cells.items():
        for prefix, colour in UNITS:
            if name.startswith(prefix):
                paint(x, y, colour)
                break
    canvas.write(path)


# Pale band and strong flip-flop colours of the three copies
COPY_COLOURS = [((255, 160, 160), (190, 0, 0)), ((150, 225, 150), (0, 120, 0)),
                ((160, 180, 255), (0, 40, 190))]


def draw_copies(cells, bands, region_test, path, scale=4):
    """Picture of the unit regions: bands pale by copy, copies strong, copies outside their band black."""
    canvas = Canvas(cells, scale)
    paint = canvas.paint

    # Shade used tiles, then the bands
    for x, y, _ in cells.values():
        paint(x, y, (225, 225, 225))
    for copy, (x0, y0, x1, y1) in bands:
        for x in range(x0, x1 + 1):
            for y in range(y0, y1 + 1):
                paint(x, y, COPY_COLOURS[copy][0])

    # Mark the copy flip-flops, those outside their band last
    stray = []
    for name, (x, y, cell) in cells.items():
        if cell.get("type") != "TRELLIS_FF":
            continue
        index = copy_index(name, cell.get("attributes", {}))
        if index is None:
            continue
        if region_test(name, index, x, y):
            paint(x, y, COPY_COLOURS[index][1])
        else:
            stray.append((x, y))
    for x, y in stray:
        paint(x, y, (0, 0, 0))
    canvas.write(path)


def unit_region_test(table):
    """Region test of the unit scheme, and the count of its clusters whose copies lie too close."""
    clusters = table["clusters"]
    close = 0
    for cluster in clusters:
        regions = cluster["regions"]
        if len(regions) != 3 or any(unit_regions.rectangle_distance(regions[first], regions[second])
                                    < MIN_SEPARATION for first in range(3) for second in range(first + 1, 3)):
            close += 1

    def test(cell_name, index, x, y):
        number = table["registers"].get(unit_regions.register_key(cell_name))
        if number is None:
            return False
        x0, y0, x1, y1 = clusters[number]["regions"][index]
        return x0 <= x <= x1 and y0 <= y <= y1

    return test, close


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed")
    parser.add_argument("--regions", help="table of unit copy regions written by the placement")
    parser.add_argument("--picture")
    arguments = parser.parse_args()

    cells = load_cells(arguments.routed)
    if not cells:
        print("placement: no placed cells found")
        return 1
    print(f"placement: {len(cells)} placed cells")
    failures = 0

    # Read the unit regions and check that their copies lie apart
    region_test = in_region
    if arguments.regions:
        table = unit_regions.load(arguments.regions)
        region_test, close_regions = unit_region_test(table)
        print(f"placement: unit regions: {len(table['clusters'])} clusters, {close_regions} with copy "
              f"regions closer than {MIN_SEPARATION} tiles")
        if not table["clusters"] or close_regions:
            failures += 1

    # Check every copy flip-flop against its region
    outside = {"central": 0, "local": 0}
    constrained = {"central": 0, "local": 0}
    for name, (x, y, cell) in cells.items():
        if cell.get("type") != "TRELLIS_FF":
            continue
        index = copy_index(name, cell.get("attributes", {}))
        if index is None:
            continue
        kind = "central" if name.startswith(CENTRAL) else "local"
        constrained[kind] += 1
        outside[kind] += not region_test(name, index, x, y)
    for kind in ("central", "local"):
        print(f"placement: {kind} control: {constrained[kind]} copy flip-flops, "
              f"{outside[kind]} outside their region")
        if not constrained[kind] or outside[kind]:
            failures += 1

    # Check every block RAM against its floorplan site
    memories = 0
    misplaced = []
    for name, (x, y, cell) in cells.items():
        if cell.get("type") not in ("DP16KD", "PDPW16KD"):
            continue
        memories += 1
        if ebr_tile(name) != (x, y):
            misplaced.append(name)
    print(f"placement: block RAMs: {memories}, {len(misplaced)} off their floorplan sites")
    for name in misplaced[:5]:
        print(f"placement:     {name}")
    if not memories or misplaced:
        failures += 1

    groups = copy_groups(cells)
    central = {path: copies for path, copies in groups.items() if path.startswith(CENTRAL)}

    # Check separation of the copies of every register
    close = 0
    total = 0
    for path, copies in groups.items():
        if any(not places for places in copies):
            continue
        for first in range(3):
            for second in range(first + 1, 3):
                distance = min(max(abs(ax - bx), abs(ay - by))
                               for ax, ay in copies[first] for bx, by in copies[second])
                total += 1
                close += distance < MIN_SEPARATION
    print(f"placement: all control: {len(groups)} registers, {close} of {total} copy pairs "
          f"closer than {MIN_SEPARATION} tiles")
    if close:
        failures += 1
    # Check separation of the LUT RAM copies of every voted memory
    voted_rams = lutram_groups(cells)
    ram_close = close_pairs(voted_rams)
    print(f"placement: voted LUT RAMs: {len(voted_rams)} memories, {len(ram_close)} of {3 * len(voted_rams)} "
          f"copy pairs closer than {MIN_SEPARATION} tiles")
    for path, first, second, distance in ram_close[:5]:
        print(f"placement:     {path}: copies {first} and {second} {distance} tiles apart")
    if not voted_rams or ram_close:
        failures += 1

    central_close = 0
    for path, copies in central.items():
        for first in range(3):
            for second in range(first + 1, 3):
                if min(max(abs(ax - bx), abs(ay - by)) for ax, ay in copies[first]
                       for bx, by in copies[second]) < MIN_SEPARATION:
                    central_close += 1
    print(f"placement: central control copy pairs closer than {MIN_SEPARATION} tiles: {central_close}")
    if central_close:
        failures += 1

    if arguments.picture:
        if arguments.regions:
            bands = [(copy, region) for cluster in table["clusters"]
                     for copy, region in enumerate(cluster["regions"])]
            draw_copies(cells, bands, region_test, arguments.picture)
        else:
            draw(cells, CENTRAL_REGIONS, arguments.picture)
        print(f"placement: picture written to {arguments.picture}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
