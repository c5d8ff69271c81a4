# Control regions for nextpnr-ecp5 (--pre-place)
#
# Only the central blocks are given to the placer. With the column stripes of
# the local copies as regions as well, the refinement stalled for more than
# 15 minutes in its first sweep, so the local copies are moved into their
# stripes after placement by hold_regions.py.

import os
import sys

sys.path.insert(0, os.path.join(os.getcwd(), "flow"))
from tmr_regions import CENTRAL_REGIONS, copy_index, is_central

# Create the central blocks
for name, x0, y0, x1, y1 in CENTRAL_REGIONS:
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

# Constrain the flip-flops of every central copy
# Logic cells are left free. A next-state LUT feeds all three copies and is
# packed with one of them, so a region for logic can contradict the region of
# its flip-flop.
counts = [0, 0, 0]
for cell_name, cell in ctx.cells:
    if str(cell.type) != "TRELLIS_FF" or not is_central(cell_name):
        continue
    index = copy_index(cell_name, cell.attrs)
    if index is None:
        continue
    ctx.constrainCellToRegion(cell_name, CENTRAL_REGIONS[index][0])
    counts[index] += 1

print("regions: central control flip-flops per copy region:", counts)
if min(counts) == 0:
    raise RuntimeError("regions: no triplicated central control cell found")
