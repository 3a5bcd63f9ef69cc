# Fill case: a top level that covers a block with TopMetal2 straps
#
# Writes a GDS whose top cell holds the given block twice, at R0 in the south-west corner and mirrored (MX) above it,
# under horizontal TopMetal2 straps 10 um wide every 20 um from STRAP_START_UM, as the design's top lays its straps
# over the lanes. The mirrored block stands where the straps cross the same rows of both blocks. With SHIFT_UM, the
# straps over the mirrored block move up by that much, so that a block filled under the first top no longer lies
# under them. Usage: python3 fill_straps_top.py BLOCK.gds BLOCK_CELL OUTPUT.gds STRAP_START_UM [SHIFT_UM]
import math
import sys

import klayout.db as db

block_gds, block_name, output = sys.argv[1:4]
start = float(sys.argv[4])
shift = float(sys.argv[5]) if len(sys.argv) > 5 else 0.0
top_name = "fill_straps_top"
band, period = 10.0, 20.0

layout = db.Layout()
layout.read(block_gds)
block = layout.cell(block_name)
if block is None:
    sys.exit(f"FAIL: no cell {block_name} in {block_gds}")
box = block.dbbox()
width, height = box.right, box.top
# The mirrored block's top edge y_m: its local rows are y_m - y, which repeat the R0 block's when
# y_m - start - band = start (mod period)
low = height + 30.0
base = 2 * start + band
mirror_top = base + period * math.ceil((low - base) / period)
die_height = mirror_top + 20.0
top = layout.create_cell(top_name)
top.insert(db.DCellInstArray(block.cell_index(), db.DTrans(0, 0)))
top.insert(db.DCellInstArray(block.cell_index(), db.DTrans(db.DTrans.M0, 0, mirror_top)))
top.shapes(layout.layer(189, 4)).insert(db.DBox(0, 0, width + 20.0, die_height))
topmetal2 = layout.layer(134, 0)
y = start
while y + band <= die_height:
    offset = shift if y >= mirror_top - height else 0.0
    top.shapes(topmetal2).insert(db.DBox(0, y + offset, width + 20.0, y + offset + band))
    y += period
layout.write(output)
print(f"wrote {output}: {top_name}, {block_name} at R0 and at MX with its top edge at {mirror_top:g} um, "
      f"TopMetal2 straps from {start:g} um" + (f", shifted {shift:g} um over the mirrored block" if shift else ""))
