#!/usr/bin/env python3
"""Copies of a GDS with one wire or one via moved."""

# Run with the kit's Python, which has the layout database module:
#   $PYTHON_EXE tests/gds_xor_copy.py --die 272.16 136.08 --grid 28 14 --border 1.0 BASE.gds FOLDER
# FOLDER gets control.gds, wire_moved.gds and via_moved.gds, a .window file with the
# window that each move must show up in, and two small files that must be refused.

import argparse
import os

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
parser.add_argument("--grid", nargs=2, type=int, required=True, metavar=("COLUMNS", "ROWS"))
parser.add_argument("--border", type=float, required=True)
parser.add_argument("--wire-layer", default="30/0")
parser.add_argument("--via-layer", default="25/0")
parser.add_argument("--step", type=float, default=0.020, help="um to move by, in x")
parser.add_argument("base")
parser.add_argument("folder")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.base)
top = layout.top_cell()
dbu = layout.dbu
step = round(args.step / dbu)
border = round(args.border / dbu)
pitch_x = args.die[0] / args.grid[0] / dbu
pitch_y = args.die[1] / args.grid[1] / dbu
centre = db.Point(round(args.die[0] / dbu / 2), round(args.die[1] / dbu / 2))

save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False


# Find the one window whose grown box a moved box can touch
# The box and its moved copy must keep clear of the neighbours' grown boxes, so that
# exactly one window may show the change.
def sole_window(box):
    swept = box + box.moved(step, 0)
    column = int(swept.left // pitch_x)
    row = int(swept.bottom // pitch_y)
    if not (0 <= column < args.grid[0] and 0 <= row < args.grid[1]):
        return None
    if swept.left <= column * pitch_x + border or swept.right >= (column + 1) * pitch_x - border:
        return None
    if swept.bottom <= row * pitch_y + border or swept.top >= (row + 1) * pitch_y - border:
        return None
    return column, row


def distance(box):
    return (box.center().x - centre.x) ** 2 + (box.center().y - centre.y) ** 2


def write(name):
    path = os.path.join(args.folder, name)
    layout.write(path, save)
    print(f"gds xor copy: wrote {path}", flush=True)


def note_window(name, window):
    with open(os.path.join(args.folder, name), "w") as out:
        out.write(f"{window[0]} {window[1]}\n")


os.makedirs(args.folder, exist_ok=True)
write("control.gds")

# Move the top cell wire nearest the die centre that is at least 1 um long
wire_layer = layout.layer(db.LayerInfo.from_string(args.wire_layer))
wires = [shape for shape in top.shapes(wire_layer).each(db.Shapes.SBoxes | db.Shapes.SPaths | db.Shapes.SPolygons)
         if max(shape.bbox().width(), shape.bbox().height()) * dbu >= 1.0 and sole_window(shape.bbox())]
if not wires:
    raise SystemExit(f"gds xor copy: no wire on {args.wire_layer} in the top cell lies inside one window")
wire = min(wires, key=lambda shape: (distance(shape.bbox()), shape.bbox().left, shape.bbox().bottom))
window = sole_window(wire.bbox())
print(f"gds xor copy: moving the {args.wire_layer} wire {wire.bbox().to_dtype(dbu)} by {args.step} um in x,"
      f" window {window[0]},{window[1]}", flush=True)
wire.transform(db.Trans(db.Vector(step, 0)))
write("wire_moved.gds")
note_window("wire_moved.window", window)
wire.transform(db.Trans(db.Vector(-step, 0)))

# Move the via instance nearest the die centre that holds a cut on the via layer
via_layer = layout.layer(db.LayerInfo.from_string(args.via_layer))
via_cells = {cell.cell_index() for cell in layout.each_cell() if not cell.shapes(via_layer).is_empty()}
vias = [instance for instance in top.each_inst()
        if instance.cell_index in via_cells and not instance.is_regular_array() and sole_window(instance.bbox())]
if not vias:
    raise SystemExit(f"gds xor copy: no via with a cut on {args.via_layer} in the top cell lies inside one window")
via = min(vias, key=lambda instance: (distance(instance.bbox()), instance.bbox().left, instance.bbox().bottom))
window = sole_window(via.bbox())
print(f"gds xor copy: moving the via {via.cell.name} at {via.bbox().center().to_dtype(dbu)} by {args.step} um"
      f" in x, window {window[0]},{window[1]}", flush=True)
via.transform(db.Trans(db.Vector(step, 0)))
write("via_moved.gds")
note_window("via_moved.window", window)

# Write small files with another top cell name and with another database unit
other = db.Layout()
other.dbu = dbu
other.create_cell(top.name + "_other").shapes(other.layer(1, 0)).insert(db.Box(0, 0, 1000, 1000))
other.write(os.path.join(args.folder, "other_top.gds"), save)
other = db.Layout()
other.dbu = dbu * 4
other.create_cell(top.name).shapes(other.layer(1, 0)).insert(db.Box(0, 0, 1000, 1000))
other.write(os.path.join(args.folder, "other_dbu.gds"), save)
print(f"gds xor copy: wrote other_top.gds and other_dbu.gds in {args.folder}", flush=True)
