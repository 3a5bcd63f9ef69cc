# Base XOR case: a changed copy of a GDS
#
# With "metal", adds a Metal2 wire and a Via1 in the top cell, a metal-only change that the base-layer XOR must pass.
# With "moved", moves the first Activ shape of the top cell, or else of the first cell that has one, by 0.5 um, which
# the XOR must fail. Layer numbers come from the kit's layer properties by name.
# Usage: python3 base_xor_change.py INPUT.gds TOPCELL OUTPUT.gds metal|moved
import os
import re
import sys

import klayout.db as db

source, top_name, output, kind = sys.argv[1:5]
properties = open(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")).read()


def number(name):
    """The GDS layer number of a kit layer's drawing."""
    match = re.search(rf"<name>{name}\.drawing</name>.*?<source>(\d+)/", properties, re.S)
    if not match:
        sys.exit(f"no {name} in the kit's layer properties")
    return int(match.group(1))


layout = db.Layout()
layout.read(source)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"no cell {top_name} in {source}")

if kind == "metal":
    # a wire on Metal2 and a via down to Metal1, over the middle of the block
    box = top.dbbox()
    x, y = box.center().x, box.center().y
    top.shapes(layout.layer(number("Metal2"), 0)).insert(db.DBox(x, y, x + 40.0, y + 0.3))
    top.shapes(layout.layer(number("Via1"), 0)).insert(db.DBox(x + 0.05, y + 0.05, x + 0.24, y + 0.24))
    print(f"added a Metal2 wire and a Via1 at ({x:.2f}, {y:.2f})")
elif kind == "moved":
    # every datatype of Activ, the top cell first
    activ = number("Activ")
    indexes = [index for index in layout.layer_indexes() if layout.get_info(index).layer == activ]
    cells = [top] + [layout.cell(index) for index in top.each_child_cell()]
    moved = False
    for cell in cells:
        for index in indexes:
            for shape in cell.shapes(index).each():
                shape.transform(db.DTrans(0.5, 0.0))
                print(f"moved an Activ shape of {cell.name} ({layout.get_info(index)}) by 0.5 um")
                moved = True
                break
            if moved:
                break
        if moved:
            break
    if not moved:
        sys.exit("no Activ shape to move")
else:
    sys.exit("the change must be metal or moved")
layout.write(output)
print(f"wrote {output}")
