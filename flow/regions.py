# Control regions for nextpnr-ecp5 (--pre-place)
#
# The three copies of every triplicated register of the central control are
# kept in three separate regions of the die. The regions are 16 columns wide, sit side by side in the middle rows and
# leave four empty columns between them, so no tile holds two copies.

CENTRAL = ("core.engine.control.", "core.commands.")

REGIONS = [
    ("tmr_region0", 34, 30, 49, 65),
    ("tmr_region1", 54, 30, 69, 65),
    ("tmr_region2", 74, 30, 89, 65),
]

# Create the regions
for name, x0, y0, x1, y1 in REGIONS:
    ctx.createRectangularRegion(name, x0, y0, x1, y1)


def copy_index(cell_name, attrs):
    """Copy number of a triplicated cell, from its attribute or its name."""
    if "tmr_copy" in attrs:
        value = str(attrs["tmr_copy"])
        return int(value, 2) if set(value) <= {"0", "1"} and len(value) > 1 else int(value)
    for index in range(3):
        if f".voter{index}." in cell_name or f".copy{index}_" in cell_name:
            return index
    return None


# Constrain the flip-flops of every copy
# Logic cells are left free. A next-state LUT feeds all three copies and is
# packed with one of them, and synthesis names some such LUTs after voter 0,
# so a name-based region for logic can contradict the region of its flip-flop.
counts = [0, 0, 0]
for cell_name, cell in ctx.cells:
    if not cell_name.startswith(CENTRAL) or str(cell.type) != "TRELLIS_FF":
        continue
    index = copy_index(cell_name, cell.attrs)
    if index is None:
        continue
    ctx.constrainCellToRegion(cell_name, REGIONS[index][0])
    counts[index] += 1

print("regions: central control cells per copy region:", counts)
if min(counts) == 0:
    raise RuntimeError("regions: no triplicated central control cell found")
