# Read-back of a level's hand-off GDS against its abstract
import argparse
import os
import re
import sys
import xml.etree.ElementTree as tree

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("folder")
parser.add_argument("level")
parser.add_argument("--metals", nargs="+", default=["M1", "M2", "M3", "M4", "M5", "M6"],
                    help="metal layers that must hold shapes; every other metal must be empty")
parser.add_argument("--layer-properties", default=os.path.join(
    os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "KLayout", "asap7.lyp"))
arguments = parser.parse_args()
level = arguments.level
failures = []


def fail(message):
    print(f"FAIL: {level} gds: {message}")
    failures.append(message)


def stop():
    if failures:
        sys.exit(1)


# Drawing layer of each metal
metals = {}
for properties in tree.parse(arguments.layer_properties).getroot().iter("properties"):
    name = re.match(r"\s*\d+\s*/\s*\d+\s+(M\d+)\s+drawing$", properties.findtext("name") or "")
    source = re.match(r"(\d+)/(\d+)", properties.findtext("source") or "")
    if name and source:
        metals[name.group(1)] = (int(source.group(1)), int(source.group(2)))
for metal in arguments.metals:
    if metal not in metals:
        fail(f"{arguments.layer_properties} has no drawing layer for {metal}")
stop()

# Die from the abstract
lef_file = os.path.join(arguments.folder, f"{level}.lef")
gds_file = os.path.join(arguments.folder, f"{level}.gds")
for path in (lef_file, gds_file):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty")
stop()
with open(lef_file) as stream:
    size = re.search(rf"^MACRO\s+{re.escape(level)}\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;",
                     stream.read(), re.MULTILINE | re.DOTALL)
if not size:
    fail(f"{level}.lef gives no SIZE for macro {level}")
stop()
width, height = float(size.group(1)), float(size.group(2))

# Layout
layout = db.Layout()
try:
    layout.read(gds_file)
except RuntimeError as error:
    fail(f"{level}.gds does not read: {str(error).splitlines()[0]}")
stop()
tops = [cell.name for cell in layout.top_cells()]
if level not in tops:
    fail(f"no top cell {level} (top cells: {', '.join(tops) or 'none'})")
stop()
top = layout.cell(level)

# Shapes on each metal, through the hierarchy
counts = []
for metal, (number, datatype) in sorted(metals.items(), key=lambda item: int(item[0][1:])):
    index = layout.find_layer(number, datatype)
    empty = index is None or top.dbbox(index).empty()
    if metal in arguments.metals:
        if empty:
            fail(f"no shapes on {metal} ({number}/{datatype})")
        else:
            counts.append(f"{metal} {top.shapes(index).size()}")
    elif not empty:
        fail(f"shapes on {metal} ({number}/{datatype}), which the level does not use")

# Bounding box against the abstract's size, with the layers that reach past it
box = top.dbbox()
tolerance = 0.01
die = db.DBox(0, 0, width, height)
if (abs(box.left - die.left) > tolerance or abs(box.bottom - die.bottom) > tolerance
        or abs(box.right - die.right) > tolerance or abs(box.top - die.top) > tolerance):
    outside = []
    for index in layout.layer_indexes():
        layer_box = top.dbbox(index)
        if not layer_box.empty() and not layer_box.inside(die.enlarged(tolerance, tolerance)):
            outside.append(f"{layout.get_info(index)} {layer_box}")
    fail(f"bounding box {box} is not the abstract's {width} x {height} um"
         + (f", past it on layer {'; '.join(outside)}" if outside else ""))
stop()

print(f"PASS: {level} gds: {level}.gds top cell {level}, {box.width():.3f} x {box.height():.3f} um as "
      f"{level}.lef, top-cell shapes {', '.join(counts)}")
