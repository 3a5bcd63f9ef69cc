# Pin grid case: a Metal1 pin shape 1 nm off the 5 nm grid
#
# Writes a GDS whose top cell holds a cell with a Metal1 pin at x 0.001 um, placed on the grid, and a copy of that
# cell under a name of the kit's SRAM cells, which the pin grid check must skip. With 'kit' only the copy is placed,
# and the check must pass. Usage: python3 pin_offgrid.py OUTPUT.gds [kit]
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("pin_case")
pin = layout.layer(8, 2)
for name in ("design_cell", "RM_IHPSG13_case"):
    cell = layout.create_cell(name)
    cell.shapes(pin).insert(db.Box(1, 3900, 601, 4500))
    if name.startswith("RM_") or len(sys.argv) < 3:
        top.insert(db.CellInstArray(cell.cell_index(), db.Trans(10000, 20000)))
layout.write(sys.argv[1])
print(f"wrote {sys.argv[1]}")
