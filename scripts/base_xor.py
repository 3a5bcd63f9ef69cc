# Base-layer XOR of an ECO against its frozen GDS
#
# klayout -b -r scripts/base_xor.py -rd frozen=FROZEN.gds -rd eco=ECO.gds -rd topcell=NAME [-rd threads=3]
#   [-rd tile=500] [-rd layers=KIT.lyp]
#
# A metal-only change leaves every layer below Metal1 as it was, fill included. The base layers are those that the
# kit's layer properties list ahead of Metal1, in its stack order (Substrate up to Cont), read from the kit at run
# time; every datatype of them is compared, drawn and filler alike. Any difference fails, and so does a base layer
# that holds no shape in either file, since the XOR would then see nothing.
import os
import re
import sys
import time

import klayout.db as db


def fail(message):
    """Print and end with status 1: under klayout -r, sys.exit with a message ends with status 0."""
    print(message, flush=True)
    sys.exit(1)


# read the arguments from -rd or from the command line
arguments = dict(argument.split("=", 1) for argument in sys.argv[1:] if "=" in argument)
for name in ("frozen", "eco", "topcell", "threads", "tile", "layers"):
    if name in globals() and name not in arguments:
        arguments[name] = globals()[name]
for name in ("frozen", "eco", "topcell"):
    if name not in arguments:
        fail(f"FAIL: missing argument {name}")
started = time.time()

# find the base layers in the kit's layer properties
kit = os.environ.get("PDK_ROOT", "")
properties = arguments.get("layers", f"{kit}/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
try:
    text = open(properties).read()
except OSError as error:
    fail(f"FAIL: cannot read the kit's layer properties: {error}")
base = {}
for entry in re.findall(r"<properties>(.*?)</properties>", text, re.S):
    name = re.search(r"<name>([^<.]*)", entry)
    source = re.search(r"<source>(\d+)/\d+", entry)
    if not name or not source:
        continue
    if name.group(1) == "Metal1":
        break
    base.setdefault(int(source.group(1)), name.group(1))
else:
    fail(f"FAIL: no Metal1 in {properties}")
for name in ("Activ", "GatPoly", "Cont"):
    if name not in base.values():
        fail(f"FAIL: no {name} ahead of Metal1 in {properties}")
print(f"base layers from {properties}: " + ", ".join(f"{name} {number}" for number, name in sorted(base.items())))

# read both layouts
layouts = {}
for role in ("frozen", "eco"):
    layout = db.Layout()
    try:
        layout.read(arguments[role])
    except RuntimeError as error:
        fail(f"FAIL: cannot read the {role} GDS: {error}")
    if layout.cell(arguments["topcell"]) is None:
        fail(f"FAIL: no cell {arguments['topcell']} in {arguments[role]}")
    layouts[role] = layout
    print(f"read {role} {arguments[role]}")
frozen, eco = layouts["frozen"], layouts["eco"]
if abs(frozen.dbu - eco.dbu) > 1e-12:
    fail(f"FAIL: database units differ: {frozen.dbu} and {eco.dbu}")

# every datatype of a base layer that either file holds
pairs = set()
for layout in (frozen, eco):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in base:
            pairs.add((info.layer, info.datatype))
if not pairs:
    fail("FAIL: neither file holds a base layer")


class Count(db.TileOutputReceiver):
    """Shapes and area of the XOR, added over the tiles."""

    def __init__(self):
        self.shapes = 0
        self.area = 0
        self.first = None

    def put(self, column, row, tile, value, dbu, clip):
        if value.count() > 0:
            self.shapes += value.count()
            self.area += value.area()
            if self.first is None:
                self.first = value.bbox().to_dtype(dbu)


# XOR each base layer in tiles
threads = int(arguments.get("threads", 3))
tile = float(arguments.get("tile", 500))
frame = frozen.cell(arguments["topcell"]).bbox() + eco.cell(arguments["topcell"]).bbox()
differences = 0
seen = set()
for layer, datatype in sorted(pairs):
    processor = db.TilingProcessor()
    processor.frame = frame.to_dtype(frozen.dbu)
    processor.dbu = frozen.dbu
    processor.threads = threads
    processor.tile_size(tile, tile)
    shapes = {}
    for role, layout in (("frozen", frozen), ("eco", eco)):
        index = layout.find_layer(layer, datatype)
        if index is None:
            processor.input(role, db.Region())
            shapes[role] = 0
        else:
            top = layout.cell(arguments["topcell"])
            processor.input(role, layout, top.cell_index(), index)
            shapes[role] = 0 if top.bbox_per_layer(index).empty() else 1
    if shapes["frozen"] or shapes["eco"]:
        seen.add(layer)
    result = Count()
    processor.output("result", result)
    processor.queue("_output(result, frozen ^ eco)")
    processor.execute(f"XOR of {layer}/{datatype}")
    name = f"{base[layer]} {layer}/{datatype}"
    if result.shapes:
        differences += 1
        print(f"FAIL: {name}: {result.shapes} XOR shapes, {result.area * frozen.dbu ** 2:.3f} um2, first at "
              f"{result.first}", flush=True)
    else:
        print(f"{name}: no difference", flush=True)

# the drawn base layers must hold shapes, or the XOR saw nothing
for name in ("Activ", "GatPoly", "Cont"):
    number = [number for number, each in base.items() if each == name][0]
    if number not in seen:
        fail(f"FAIL: {name} ({number}) holds no shape in either file")

print(f"{len(pairs)} base layer datatypes compared in {time.time() - started:.0f} s")
if differences:
    fail(f"FAIL: {differences} base layer datatypes differ between {arguments['eco']} and {arguments['frozen']}")
print("PASS: the base layers of the ECO equal the frozen GDS")
