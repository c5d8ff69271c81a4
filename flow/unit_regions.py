# Copy regions beside each unit

import collections
import json
import math
import re

from tmr_regions import MIN_SEPARATION
from units import match_of

BEL = re.compile(r"X(\d+)/Y(\d+)/")
COPY = re.compile(r"^(?P<path>.*)\.(?:copy|chain)(?P<index>[012])(?:_|\[|$)")

# A region is sized so that the copy flip-flops take six of the eight
# flip-flop sites of each tile, near the image's own flip-flop fill (70 %).
# At five of eight the regions of the right link side and the network were
# pushed up to 45 tiles away from their units.
FILL = 0.75
SITES_PER_TILE = 8
SLICES_PER_TILE = 4

# A unit with more copy flip-flops per copy than this is split by position
CLUSTER_LIMIT = 160


def register_key(cell_name):
    """Name shared by the three copies of one register."""
    match = COPY.match(cell_name)
    if match:
        return match.group("path")
    if ".voter." in cell_name:
        return cell_name.split(".voter.")[0] + ".voter"
    return cell_name


def unit_label(cell_name):
    return match_of(cell_name)[2]


def tiles_needed(flip_flops):
    return max(1, math.ceil(flip_flops / (SITES_PER_TILE * FILL)))


def control_tiles(controls):
    """Tiles that one copy's flip-flops fill, given their (tile, slice) control keys.

    The flip-flops of a tile share one clock and one set/reset, and the two of
    a slice share one clock enable, so a band needs a tile per four slices of
    every clock and reset.
    """
    slices = collections.Counter()
    for (tile, _), count in collections.Counter(controls).items():
        slices[tile] += math.ceil(count / 2)
    return sum(math.ceil(count / SLICES_PER_TILE) for count in slices.values())


def shapes(tiles):
    """Band layouts of one copy's tiles: (band width, band height, side by side or stacked)."""
    layouts = []
    for short in range(1, 5):
        long = math.ceil(tiles / short)
        if short > 1 and short > long:
            break
        layouts.append((short, long, True))
        layouts.append((long, short, False))
    return layouts


def bands_of(x0, y0, width, height, side_by_side):
    """The three bands of a block, one free column or row apart."""
    step = MIN_SEPARATION - 1
    if side_by_side:
        return [(x0 + copy * (width + step), y0, x0 + copy * (width + step) + width - 1, y0 + height - 1)
                for copy in range(3)]
    return [(x0, y0 + copy * (height + step), x0 + width - 1, y0 + copy * (height + step) + height - 1)
            for copy in range(3)]


def rectangle_distance(first, second):
    """Least tile distance between two rectangles (x0, y0, x1, y1), counted as the check counts copies."""
    dx = max(0, second[0] - first[2], first[0] - second[2])
    dy = max(0, second[1] - first[3], first[1] - second[3])
    return max(dx, dy)


def split_cluster(registers, positions, counts):
    """Split a unit's registers in two halves of equal flip-flop count along its wider spread."""
    xs = [positions[key][0] for key in registers]
    ys = [positions[key][1] for key in registers]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    ordered = sorted(registers, key=lambda key: (positions[key][axis], key))
    total = sum(counts[key] for key in ordered)
    running = 0
    for index, key in enumerate(ordered):
        running += counts[key]
        if running * 2 >= total:
            cut = max(1, min(index + 1, len(ordered) - 1))
            return ordered[:cut], ordered[cut:]
    return ordered[:1], ordered[1:]


def make_clusters(registers, positions, counts):
    """Groups of registers that share three regions: one unit, or a part of a large one."""
    by_unit = collections.defaultdict(list)
    for key, label in registers.items():
        by_unit[label].append(key)
    clusters = []
    for label in sorted(by_unit):
        pending = [sorted(by_unit[label])]
        parts = []
        while pending:
            group = pending.pop()
            if len(group) > 1 and sum(counts[key] for key in group) > CLUSTER_LIMIT:
                pending.extend(split_cluster(group, positions, counts))
            else:
                parts.append(group)
        parts.sort(key=lambda group: (positions[group[0]][1], positions[group[0]][0]))
        for number, group in enumerate(parts):
            weight = sum(counts[key] for key in group)
            x = sum(positions[key][0] * counts[key] for key in group) / weight
            y = sum(positions[key][1] * counts[key] for key in group) / weight
            name = label if len(parts) == 1 else f"{label} part {number}"
            clusters.append({"name": name, "unit": label, "anchor": [round(x, 1), round(y, 1)],
                             "flip_flops": weight, "registers": group})
    return clusters


def prefix_sums(width, height, marked):
    """Summed-area table of a set of tiles, so any rectangle is counted in constant time."""
    table = [[0] * (width + 1) for _ in range(height + 1)]
    for y in range(height):
        row, above = table[y + 1], table[y]
        running = 0
        for x in range(width):
            running += (x, y) in marked
            row[x + 1] = above[x + 1] + running
    return table


def count_in(table, x0, y0, x1, y1):
    return table[y1 + 1][x1 + 1] - table[y0][x1 + 1] - table[y1 + 1][x0] + table[y0][x0]


def place_blocks(clusters, site_tiles):
    """Give every cluster three bands, one free column or row apart, as near its anchor as there is room."""
    width = max(x for x, _ in site_tiles) + 1
    height = max(y for _, y in site_tiles) + 1
    left = min(x for x, _ in site_tiles)
    top = min(y for _, y in site_tiles)
    sites = prefix_sums(width, height, site_tiles)
    taken = set()

    # Place the largest clusters first, each in the layout that lies nearest its anchor
    for cluster in sorted(clusters, key=lambda item: (-item["flip_flops"], item["name"])):
        used = prefix_sums(width, height, taken)
        tiles = cluster.get("tiles", tiles_needed(cluster["flip_flops"]))
        anchor_x, anchor_y = cluster["anchor"]
        best = None
        for band_width, band_height, side_by_side in shapes(tiles):
            for extra in range(3):
                if side_by_side:
                    shape = (band_width, band_height + extra)
                    block_width, block_height = 3 * band_width + 2, band_height + extra
                else:
                    shape = (band_width + extra, band_height)
                    block_width, block_height = band_width + extra, 3 * band_height + 2
                start_x = round(anchor_x - (block_width - 1) / 2)
                start_y = round(anchor_y - (block_height - 1) / 2)
                limit = max(width, height) if best is None else int(best[0]) + 1
                found = None
                for radius in range(limit):
                    ring = sorted((abs(dx) + abs(dy), start_x + dx, start_y + dy)
                                  for dx in range(-radius, radius + 1) for dy in range(-radius, radius + 1)
                                  if max(abs(dx), abs(dy)) == radius)
                    for distance, x0, y0 in ring:
                        x1, y1 = x0 + block_width - 1, y0 + block_height - 1
                        if x0 < left or y0 < top or x1 >= width or y1 >= height:
                            continue
                        bands = bands_of(x0, y0, *shape, side_by_side)
                        if any(count_in(used, *band) for band in bands):
                            continue
                        if all(count_in(sites, *band) >= tiles for band in bands):
                            found = (distance, abs(block_width - block_height), (x0, y0, x1, y1), bands)
                            break
                    if found:
                        break
                if found and (best is None or found[:2] < best[:2]):
                    best = found
                if found:
                    break
        if best is None:
            raise RuntimeError(f"unit_regions: no room for the copies of {cluster['name']}")
        _, _, block, bands = best
        taken.update((x, y) for x0, y0, x1, y1 in bands for x in range(x0, x1 + 1) for y in range(y0, y1 + 1))
        cluster["regions"] = [list(band) for band in bands]
        cluster["distance"] = round(abs((block[0] + block[2]) / 2 - anchor_x)
                                    + abs((block[1] + block[3]) / 2 - anchor_y), 1)
    return clusters


def derive(copies, positions, site_tiles, controls=None):
    """Clusters and their regions from the copy flip-flops {name: copy} and their positions.

    With the control keys of the flip-flops ({name: (tile key, slice key)}), a
    band also holds a tile for every four slices of each clock and reset.
    """
    registers = {}
    counts = collections.Counter()
    sums = collections.defaultdict(lambda: [0.0, 0.0, 0])
    for name, copy in copies.items():
        key = register_key(name)
        registers.setdefault(key, unit_label(name))
        if copy == 0:
            counts[key] += 1
        total = sums[key]
        total[0] += positions[name][0]
        total[1] += positions[name][1]
        total[2] += 1
    for key in registers:
        counts[key] = max(counts[key], 1)
    centre = {key: (total[0] / total[2], total[1] / total[2]) for key, total in sums.items()}
    clusters = make_clusters(registers, centre, counts)

    # Size each cluster's bands for its flip-flops and their control sets
    members = collections.defaultdict(lambda: ([], [], []))
    for name, copy in copies.items():
        members[register_key(name)][copy].append(controls[name] if controls else ("", ""))
    for cluster in clusters:
        needed = max(control_tiles([key for register in cluster["registers"] for key in members[register][copy]])
                     for copy in range(3)) if controls else 0
        cluster["tiles"] = max(tiles_needed(cluster["flip_flops"]), needed)
    return place_blocks(clusters, site_tiles)


def write(clusters, path):
    document = {"scheme": "units", "fill": FILL, "min_separation": MIN_SEPARATION,
                "clusters": [{key: value for key, value in cluster.items() if key != "registers"}
                             for cluster in clusters],
                "registers": {key: number for number, cluster in enumerate(clusters)
                              for key in cluster["registers"]}}
    with open(path, "w") as output:
        json.dump(document, output, indent=1)


def load(path):
    with open(path) as source:
        document = json.load(source)
    if document.get("scheme") != "units":
        raise ValueError(f"{path}: not a table of unit copy regions")
    return document


def region_name(cluster, copy):
    return f"copy{copy}_cluster{cluster}"


def load_positions(path, copies):
    """Tiles of the copy flip-flops in a placement written by nextpnr (--write)."""
    with open(path) as source:
        document = json.load(source)
    modules = document["modules"]
    top = next(name for name, module in modules.items()
               if str(module.get("attributes", {}).get("top", "0")).strip("0") == "1")
    positions = {}
    for name in copies:
        cell = modules[top]["cells"].get(name)
        match = cell and BEL.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if match:
            positions[name] = (int(match.group(1)), int(match.group(2)))
    return positions


def lookup(table, key):
    try:
        return table[key]
    except KeyError:
        return None


def partner_lut(cell):
    """LUT that feeds a flip-flop through DI, None without one, False when it is not a lone LUT."""
    port = lookup(cell.ports, "DI")
    if port is None or port.net is None:
        return None
    driver = port.net.driver.cell
    if driver is None or str(driver.type) != "TRELLIS_COMB":
        return False
    mode = lookup(driver.params, "MODE")
    if mode is not None and str(mode) != "LOGIC":
        return False
    for name in ("OFX", "F1", "M", "FXA", "FXB", "FCI", "FCO"):
        other = lookup(driver.ports, name)
        if other is not None and other.net is not None:
            return False
    for user in port.net.users:
        if str(user.cell.type) == "TRELLIS_COMB" and str(user.port) in ("F1", "FXA", "FXB"):
            return False
    return driver


def control_keys(cell):
    """Keys of the signals and modes that a flip-flop shares with its tile and with its slice."""
    def net(port):
        entry = lookup(cell.ports, port)
        return str(entry.net.name) if entry is not None and entry.net is not None else ""

    def mode(name, default):
        value = lookup(cell.params, name)
        return default if value is None else str(value)

    tile = "|".join((net("CLK"), mode("CLKMUX", "CLK"), net("LSR"), mode("LSRMUX", "LSR"),
                     mode("SRMODE", "LSR_OVER_CE")))
    slice_key = "|".join((net("CE"), mode("CEMUX", "CE"), mode("GSR", "ENABLED")))
    return tile, slice_key


def seat_copies(ctx, cells, copies, bands, positions, strength, controls=None):
    """Bind every copy flip-flop (and its DI LUT) to a free site of its band, nearest its unregioned tile.

    The static placer treats bound cells as fixed while it spreads the rest,
    so the unit's logic gathers around its seated copies. Weakly seated copies
    can still be moved by the refinement, within their regions, and locked ones
    are not moved at all. Returns the count seated and {name: reason} of those
    left free.
    """
    sites = collections.defaultdict(list)
    for bel in ctx.getBels():
        if ctx.getBelType(bel) == "TRELLIS_FF":
            location = ctx.getBelLocation(bel)
            sites[(location.x, location.y)].append(bel)
    controls = controls or {name: ("", "") for name in copies}

    # Seat each band's copies by clock, reset and enable, so that they share tiles and slices
    held = {}
    seated = 0
    left_free = {}
    for name in sorted(copies, key=lambda item: (bands[item], controls[item], positions[item], item)):
        cell = cells[name]
        lut = partner_lut(cell)
        if lut is False:
            left_free[name] = "DI from a carry chain, LUT RAM or wide mux"
            continue
        if lut is not None and lut.bel:
            left_free[name] = "DI LUT already placed"
            continue

        # Try tiles that hold this clock and reset first, then empty ones, nearest first
        tile_key = controls[name][0]
        x0, y0, x1, y1 = bands[name]
        x, y = positions[name]
        tiles = sorted((0 if held.get((tx, ty)) == tile_key else 1 if (tx, ty) not in held else 2,
                        abs(tx - x) + abs(ty - y), tx, ty)
                       for tx in range(x0, x1 + 1) for ty in range(y0, y1 + 1) if (tx, ty) in sites)
        done = False
        for _, _, tx, ty in tiles:
            for bel in sites[(tx, ty)]:
                lut_bel = bel.replace(".FF", ".K") if lut is not None else None
                if not ctx.checkBelAvail(bel) or (lut_bel and not ctx.checkBelAvail(lut_bel)):
                    continue
                ctx.bindBel(bel, cell, strength)
                if lut_bel:
                    ctx.bindBel(lut_bel, lut, strength)
                if ctx.isBelLocationValid(bel, False) and (not lut_bel or ctx.isBelLocationValid(lut_bel, False)):
                    done = True
                    held[(tx, ty)] = tile_key
                    break
                ctx.unbindBel(bel)
                if lut_bel:
                    ctx.unbindBel(lut_bel)
            if done:
                break
        seated += done
        if not done:
            left_free[name] = "no free site of its band fits"
    return seated, left_free


def apply(ctx, copy_index, placement, output, strength=None, constrain=True):
    """Derive the regions inside nextpnr (--pre-place), constrain every copy flip-flop and seat it."""
    # Collect the copy flip-flops
    copies = {}
    cells = {}
    for name, cell in ctx.cells:
        if str(cell.type) == "TRELLIS_FF":
            copy = copy_index(str(name), cell.attrs)
            if copy is not None:
                copies[str(name)] = copy
                cells[str(name)] = cell

    # Find where the placer puts them without regions
    positions = load_positions(placement, copies)
    missing = [name for name in copies if name not in positions]
    if missing:
        raise RuntimeError(f"unit_regions: {len(missing)} copy flip-flops not in {placement}, "
                           f"first {missing[0]}")

    # Find the flip-flop tiles of the device
    site_tiles = set()
    for bel in ctx.getBels():
        if ctx.getBelType(bel) == "TRELLIS_FF":
            location = ctx.getBelLocation(bel)
            site_tiles.add((location.x, location.y))

    controls = {name: control_keys(cell) for name, cell in cells.items()}
    clusters = derive(copies, positions, site_tiles, controls)
    write(clusters, output)

    # Create the regions and constrain the copies
    for number, cluster in enumerate(clusters):
        for copy, (x0, y0, x1, y1) in enumerate(cluster["regions"]):
            ctx.createRectangularRegion(region_name(number, copy), x0, y0, x1, y1)
    cluster_of = {key: number for number, cluster in enumerate(clusters) for key in cluster["registers"]}
    # Seat the copies in their bands
    unseated = list(copies)
    if strength is not None:
        bands = {name: tuple(clusters[cluster_of[register_key(name)]]["regions"][copy])
                 for name, copy in copies.items()}
        seated, unseated = seat_copies(ctx, cells, copies, bands, positions, strength, controls)
        print(f"unit_regions: {seated} copy flip-flops seated in their bands, {len(unseated)} left to the placer")
        for reason, count in sorted(collections.Counter(unseated.values()).items()):
            print(f"unit_regions:   {count} left free: {reason}")

    # Constrain the copies, unless they are locked
    # Constraining even the few copies that could not be seated kept the strict
    # legalisation searching, so with locked seats they are left free and the
    # check fails on them.
    if constrain:
        for name, copy in copies.items():
            ctx.constrainCellToRegion(name, region_name(cluster_of[register_key(name)], copy))
    else:
        for name in list(unseated)[:10]:
            print(f"unit_regions: left free: {name} ({unseated[name]})")
    print(f"unit_regions: {len(copies) if constrain else 0} copy flip-flops constrained to their regions")

    distances = sorted(cluster["distance"] for cluster in clusters)
    area = sum((x1 - x0 + 1) * (y1 - y0 + 1) for cluster in clusters for x0, y0, x1, y1 in cluster["regions"])
    print(f"unit_regions: {len(copies)} copy flip-flops of {len(cluster_of)} registers in {len(clusters)} "
          f"clusters, {area} region tiles")
    print(f"unit_regions: block distance from its anchor: median {distances[len(distances) // 2]}, "
          f"largest {distances[-1]} tiles")
    for cluster in sorted(clusters, key=lambda item: -item["distance"])[:5]:
        print(f"unit_regions:   {cluster['name']}: {cluster['flip_flops']} per copy, anchor {cluster['anchor']}, "
              f"moved {cluster['distance']} tiles, regions {cluster['regions']}")
    print(f"unit_regions: table written to {output}")
    return clusters
