# Pin shapes on the manufacturing grid, outside the kit's SRAM cells
#
# Stands in for the kit deck's metal pin grid rules (metal1_pin_Offgrid and the like) at the top. The sign-off
# command leaves the kit's SRAMs out as black boxes where a level places them itself, but checks them inside a
# hardened lane's GDS, and the kit's SRAM leaf cell RM_IHPSG13_1P_BLDRV has a Metal1 pin shape at x 0.001 um in
# every SRAM of the kit; this check reads every pin shape of the design's own cells and wiring, in top-level
# coordinates, and skips the kit's SRAM cells (RM_IHPSG13_*), whose off-grid shapes it counts apart.
# Usage: python3 pin_grid.py LAYOUT.gds TOPCELL [GRID_NM]
import sys

import klayout.db as db

if len(sys.argv) < 3:
    print("FAIL: usage: pin_grid.py LAYOUT.gds TOPCELL [GRID_NM]")
    sys.exit(1)
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.cell(sys.argv[2])
if top is None:
    print(f"FAIL: no cell {sys.argv[2]} in {sys.argv[1]}")
    sys.exit(1)
grid = int(round(int(sys.argv[3] if len(sys.argv) > 3 else 5) * 1e-3 / layout.dbu))
# the kit's pin datatypes of the metals
PINS = {"Metal1": (8, 2), "Metal2": (10, 2), "Metal3": (30, 2), "Metal4": (50, 2), "Metal5": (67, 2),
        "TopMetal1": (126, 2), "TopMetal2": (134, 2)}
KIT_SRAMS = "RM_IHPSG13_*"


def off_grid(shapes):
    """Shapes with a vertex off the grid, and the first such vertex in um."""
    count, first = 0, None
    while not shapes.at_end():
        shape = shapes.shape()
        if shape.is_polygon() or shape.is_box() or shape.is_path():
            polygon = shape.polygon.transformed(shapes.trans())
            bad = [point for point in polygon.each_point_hull() if point.x % grid or point.y % grid]
            if bad:
                count += 1
                if first is None:
                    first = (bad[0].x * layout.dbu, bad[0].y * layout.dbu)
        shapes.next()
    return count, first


failed = 0
checked = 0
for name, spec in PINS.items():
    index = layout.find_layer(*spec)
    if index is None:
        continue
    design = db.RecursiveShapeIterator(layout, top, index)
    design.unselect_cells(KIT_SRAMS)
    count, first = off_grid(design)
    kit = db.RecursiveShapeIterator(layout, top, index)
    kit.unselect_all_cells()
    kit.select_cells(KIT_SRAMS)
    kit_count, kit_first = off_grid(kit)
    checked += 1
    print(f"{name} pins: {count} design shapes off the {grid * layout.dbu * 1e3:.0f} nm grid"
          + (f", first at {first[0]:.4f}, {first[1]:.4f} um" if first else "")
          + f"; {kit_count} in the kit's SRAM cells" + (f", first at {kit_first[0]:.4f}, {kit_first[1]:.4f} um"
                                                        if kit_first else ""))
    if count:
        print(f"FAIL: {count} {name} pin shapes of the design lie off the grid")
        failed += 1
if checked == 0:
    print("FAIL: the layout has no pin layer")
    sys.exit(1)
if failed == 0:
    print("PASS: every pin shape outside the kit's SRAM cells lies on the grid")
sys.exit(1 if failed else 0)
