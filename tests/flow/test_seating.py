"""Seating of the copy flip-flops in their bands"""

import collections
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "flow"))

import unit_regions  # noqa: E402

BEL = re.compile(r"X(\d+)/Y(\d+)/SLICE([A-D])\.(FF|K)([01])$")


class Net:
    def __init__(self, name):
        self.name = name
        self.driver = PortRef(None, None)
        self.users = []


class PortRef:
    def __init__(self, cell, port):
        self.cell = cell
        self.port = port


class Port:
    def __init__(self, net):
        self.net = net


class Cell:
    def __init__(self, name, kind, params=None):
        self.name = name
        self.type = kind
        self.ports = {}
        self.params = params or {}
        self.bel = None

    def drive(self, port, net):
        self.ports[port] = Port(net)
        net.driver = PortRef(self, port)

    def read(self, port, net):
        self.ports[port] = Port(net)
        net.users.append(PortRef(self, port))


class Location:
    def __init__(self, x, y):
        self.x = x
        self.y = y


class Die:
    """Logic tiles with the slice rules of nextpnr-ecp5 that seating meets.

    The flip-flops of a tile share one clock and one set/reset, and the two of a
    slice share one clock enable.
    """

    def __init__(self, width, height):
        self.bels = [f"X{x}/Y{y}/SLICE{s}.{kind}{index}" for x in range(width) for y in range(height)
                     for s in "ABCD" for kind in ("FF", "K") for index in (0, 1)]
        self.bound = {}

    def getBels(self):
        return list(self.bels)

    def getBelType(self, bel):
        return "TRELLIS_FF" if ".FF" in bel else "TRELLIS_COMB"

    def getBelLocation(self, bel):
        match = BEL.match(bel)
        return Location(int(match.group(1)), int(match.group(2)))

    def checkBelAvail(self, bel):
        return bel not in self.bound

    def bindBel(self, bel, cell, strength):
        assert bel not in self.bound and cell.bel is None
        self.bound[bel] = cell
        cell.bel = bel

    def unbindBel(self, bel):
        self.bound.pop(bel).bel = None

    def isBelLocationValid(self, bel, explain):
        x, y = BEL.match(bel).group(1, 2)
        tile, slices = set(), collections.defaultdict(set)
        for other, cell in self.bound.items():
            match = BEL.match(other)
            if match.group(1, 2) != (x, y) or match.group(4) != "FF":
                continue
            net = {port: cell.ports[port].net.name for port in ("CLK", "LSR", "CE") if port in cell.ports}
            tile.add((net.get("CLK"), net.get("LSR")))
            slices[match.group(3)].add(net.get("CE"))
        return len(tile) <= 1 and all(len(enables) <= 1 for enables in slices.values())


def flip_flop(name, clock, reset, enable=None, data=None):
    cell = Cell(name, "TRELLIS_FF")
    cell.read("CLK", clock)
    cell.read("LSR", reset)
    if enable:
        cell.read("CE", enable)
    if data:
        cell.read("DI", data)
    return cell


def lut(name, net, params=None):
    cell = Cell(name, "TRELLIS_COMB", params)
    cell.drive("F", net)
    return cell


def unit(registers, width=8):
    """Copy flip-flops of one unit: registers of (clock, reset, enable, fed by a LUT through DI)."""
    nets = collections.defaultdict(lambda: None)
    for register in registers:
        for name in register[:3]:
            if nets[name] is None:
                nets[name] = Net(name)
    cells, copies, positions, luts = {}, {}, {}, {}
    for number, (clock, reset, enable, through_lut) in enumerate(registers):
        for bit in range(width):
            for copy in range(3):
                name = f"core.unit.reg{number}.copy{copy}_TRELLIS_FF_Q_{bit}"
                data = None
                if through_lut:
                    data = Net(f"{name}$next")
                    luts[name] = lut(f"{name}$lut", data)
                cells[name] = flip_flop(name, nets[clock], nets[reset], nets[enable] if enable else None, data)
                copies[name] = copy
                positions[name] = (4 + bit % 3, 4)
    return cells, copies, positions, luts


def seat(cells, copies, positions, controls=None):
    tiles = {(x, y) for x in range(1, 30) for y in range(1, 30)}
    clusters = unit_regions.derive(copies, positions, tiles, controls)
    cluster_of = {key: number for number, cluster in enumerate(clusters) for key in cluster["registers"]}
    bands = {name: tuple(clusters[cluster_of[unit_regions.register_key(name)]]["regions"][copy])
             for name, copy in copies.items()}
    die = Die(32, 32)
    seated, left_free = unit_regions.seat_copies(die, cells, copies, bands, positions, "locked", controls)
    return clusters, bands, seated, left_free


def inside(cell, band):
    location = BEL.match(cell.bel)
    x, y = int(location.group(1)), int(location.group(2))
    return band[0] <= x <= band[2] and band[1] <= y <= band[3]


MIXED = [("clk_a", "reset_a", "enable_a", True), ("clk_a", "reset_b", None, False),
         ("clk_b", "reset_a", "enable_b", True), ("clk_b", "reset_b", "enable_a", False),
         ("clk_a", "reset_a", "enable_c", False), ("clk_c", "reset_c", None, True)]


def test_bands_hold_every_clock_and_reset():
    cells, copies, positions, _ = unit(MIXED, width=3)
    controls = {name: unit_regions.control_keys(cell) for name, cell in cells.items()}
    print("tiles a band without control sets:", unit_regions.tiles_needed(len(MIXED) * 3))
    clusters, bands, seated, left_free = seat(cells, copies, positions, controls)
    print("tiles a band with them:", clusters[0]["tiles"], "seated:", seated, "left free:", left_free)
    assert clusters[0]["tiles"] == 5
    for x0, y0, x1, y1 in clusters[0]["regions"]:
        assert (x1 - x0 + 1) * (y1 - y0 + 1) >= 5
    assert seated == len(copies) and not left_free
    assert all(inside(cells[name], bands[name]) for name in copies)


def test_a_band_sized_by_count_alone_leaves_copies_free():
    cells, copies, positions, _ = unit(MIXED, width=3)
    controls = {name: unit_regions.control_keys(cell) for name, cell in cells.items()}
    clusters, _, seated, left_free = seat(cells, copies, positions)
    print("tiles:", clusters[0]["tiles"], "seated:", seated, "left free:", len(left_free))
    assert clusters[0]["tiles"] == 3
    assert seated < len(copies)
    assert set(left_free.values()) == {"no free site of its band fits"}
    # The same band seats them all once the copies are seated by control set
    assert unit_regions.control_tiles([controls[name] for name in copies if copies[name] == 0]) == 5


def test_a_tile_takes_four_slices_of_one_clock_and_reset():
    keys = [("a", "enable_1")] * 3 + [("a", "enable_2")] + [("b", "enable_1")] * 9
    assert unit_regions.control_tiles(keys) == 3
    assert unit_regions.control_tiles([("a", "enable_1")] * 8) == 1
    assert unit_regions.control_tiles([("a", f"enable_{number}") for number in range(5)]) == 2


def test_copies_share_tiles_and_slices_by_control_set():
    registers = [("clk_a", "reset_a", "enable_a", False), ("clk_b", "reset_a", "enable_a", False)]
    cells, copies, positions, _ = unit(registers, width=8)
    controls = {name: unit_regions.control_keys(cell) for name, cell in cells.items()}
    clusters, _, seated, left_free = seat(cells, copies, positions, controls)
    assert seated == len(copies) and not left_free
    used = collections.defaultdict(set)
    for name, cell in cells.items():
        x, y = BEL.match(cell.bel).group(1, 2)
        used[(copies[name], x, y)].add(cell.ports["CLK"].net.name)
    print("tiles used per copy:", collections.Counter(key[0] for key in used))
    assert all(len(clocks) == 1 for clocks in used.values())
    assert len(used) == 6


def test_a_copy_seats_with_its_lut():
    cells, copies, positions, luts = unit([("clk_a", "reset_a", None, True)], width=4)
    controls = {name: unit_regions.control_keys(cell) for name, cell in cells.items()}
    _, bands, seated, left_free = seat(cells, copies, positions, controls)
    assert seated == len(copies) and not left_free
    for name, cell in cells.items():
        assert luts[name].bel == cell.bel.replace(".FF", ".K")


def test_a_copy_fed_by_a_carry_chain_is_left_free():
    cells, copies, positions, luts = unit([("clk_a", "reset_a", None, True)], width=1)
    name = next(iter(cells))
    luts[name].params["MODE"] = "CCU2"
    _, _, seated, left_free = seat(cells, copies, positions)
    assert left_free == {name: "DI from a carry chain, LUT RAM or wide mux"}
    assert seated == len(copies) - 1
