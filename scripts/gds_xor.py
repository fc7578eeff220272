#!/usr/bin/env python3
"""XOR of two GDS files by die window."""

# Run with the kit's Python, which has the layout database module:
#   $PYTHON_EXE scripts/gds_xor.py --die 272.16 136.08 --grid 28 14 --border 1.0 [--same] [--out FILE] A.gds B.gds

import argparse
import hashlib
import os
import sys
import time
from collections import Counter, defaultdict

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
parser.add_argument("--grid", nargs=2, type=int, required=True, metavar=("COLUMNS", "ROWS"))
parser.add_argument("--border", type=float, default=1.0, help="um added to each side of a window")
parser.add_argument("--same", action="store_true", help="fail if any window differs")
parser.add_argument("--out", help="window list to write")
parser.add_argument("--deep", action="store_true",
                    help="XOR the whole hierarchy as deep regions instead of pairing the top cell's instances")
parser.add_argument("--threads", type=int, default=2, help="threads of the deep regions")
parser.add_argument("gds", nargs=2, metavar=("A", "B"))
args = parser.parse_args()

started = time.time()


def fail(message):
    print(f"gds xor: FAIL {message}", flush=True)
    sys.exit(1)


def say(message):
    print(f"gds xor: {message} ({time.time() - started:.1f} s)", flush=True)


def layer_name(info):
    return f"{info.layer}/{info.datatype}"


# Read both files
def read(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells, not one")
    return layout, tops[0]


path_a, path_b = args.gds
layout_a, top_a = read(path_a)
layout_b, top_b = read(path_b)
say(f"read {path_a} ({layout_a.cells()} cells) and {path_b} ({layout_b.cells()} cells)")
if top_a.name != top_b.name:
    fail(f"the top cells differ: {top_a.name} in {path_a}, {top_b.name} in {path_b}")
if layout_a.dbu != layout_b.dbu:
    fail(f"the database units differ: {layout_a.dbu} um in {path_a}, {layout_b.dbu} um in {path_b}")
dbu = layout_a.dbu

# Give both layouts every layer of either
infos = {}
for layout in (layout_a, layout_b):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        infos[(info.layer, info.datatype)] = db.LayerInfo(info.layer, info.datatype)
layers = []
for key in sorted(infos):
    layers.append((layer_name(infos[key]), layout_a.layer(infos[key]), layout_b.layer(infos[key])))

# Lay out the windows, grown by the border, in database units
columns, rows = args.grid
width = round(args.die[0] / dbu)
height = round(args.die[1] / dbu)
border = round(args.border / dbu)
edges_x = [width * column // columns for column in range(columns + 1)]
edges_y = [height * row // rows for row in range(rows + 1)]
windows = {}
for column in range(columns):
    for row in range(rows):
        windows[(column, row)] = db.Box(edges_x[column] - border, edges_y[row] - border,
                                        edges_x[column + 1] + border, edges_y[row + 1] + border)


# Find the grown windows that a difference overlaps or touches
def windows_of_polygon(polygon):
    box = polygon.bbox()
    found = []
    for column in range(columns):
        if edges_x[column] - border > box.right or edges_x[column + 1] + border < box.left:
            continue
        for row in range(rows):
            if edges_y[row] - border > box.top or edges_y[row + 1] + border < box.bottom:
                continue
            if polygon.touches(windows[(column, row)]):
                found.append((column, row))
    return found


def windows_of_point(x, y):
    point = db.Point(x, y)
    return [key for key, box in windows.items() if box.contains(point)]


# Collect labels as (text, x, y) in top cell coordinates
def labels(layout, cell, index, region=None):
    if region is None:
        shapes = cell.begin_shapes_rec(index)
    else:
        shapes = db.RecursiveShapeIterator(layout, cell, index, region, False)
    shapes.shape_flags = db.Shapes.STexts
    found = set()
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found.add((text.string, text.x, text.y))
        shapes.next()
    return found


# Count the shapes and labels of each cell and layer, flattened
def own_counts(layout, cell, index):
    shapes = cell.shapes(index)
    texts = sum(1 for _ in shapes.each(db.Shapes.STexts))
    return shapes.size() - texts, texts


def flat_counts(layout, top, top_uses):
    memo = {}

    def count(cell_index, index):
        key = (cell_index, index)
        if key not in memo:
            cell = layout.cell(cell_index)
            shapes, texts = own_counts(layout, cell, index)
            uses = top_uses if cell_index == top.cell_index() else Counter()
            if cell_index != top.cell_index():
                for instance in cell.each_inst():
                    uses[instance.cell_index] += instance.size()
            for child, number in uses.items():
                child_shapes, child_texts = count(child, index)
                shapes += number * child_shapes
                texts += number * child_texts
            memo[key] = (shapes, texts)
        return memo[key]

    return lambda index: count(top.cell_index(), index)


differences = defaultdict(set)
outside = Counter()


def record(name, polygons, only_a, only_b):
    touched = set()
    number = 0
    for polygon in polygons:
        number += 1
        found = windows_of_polygon(polygon)
        if not found:
            outside[name] += 1
        touched.update(found)
    for string, x, y in only_a | only_b:
        found = windows_of_point(x, y)
        if not found:
            outside[name] += 1
        touched.update(found)
    for key in touched:
        differences[key].add(name)
    return number, len(touched)


def report_layer(name, counts_a, counts_b, number, touched, only_a, only_b):
    line = f"{name} {counts_a[0]} and {counts_b[0]} shapes"
    if counts_a[1] or counts_b[1]:
        line += f", {counts_a[1]} and {counts_b[1]} labels"
    line += f", {number} differences"
    if counts_a[1] or counts_b[1]:
        line += f" and {len(only_a) + len(only_b)} differing labels"
    say(f"{line} in {touched} windows")


if args.deep:
    # XOR every layer of the whole hierarchy as deep regions
    def top_uses(top):
        uses = Counter()
        for instance in top.each_inst():
            uses[instance.cell_index] += instance.size()
        return uses

    count_a = flat_counts(layout_a, top_a, top_uses(top_a))
    count_b = flat_counts(layout_b, top_b, top_uses(top_b))
    store = db.DeepShapeStore()
    store.threads = args.threads
    for name, index_a, index_b in layers:
        region_a = db.Region(top_a.begin_shapes_rec(index_a), store)
        region_b = db.Region(top_b.begin_shapes_rec(index_b), store)
        difference = (region_a ^ region_b).flatten().merged()
        labels_a = labels(layout_a, top_a, index_a)
        labels_b = labels(layout_b, top_b, index_b)
        only_a = labels_a - labels_b
        only_b = labels_b - labels_a
        number, touched = record(name, difference.each(), only_a, only_b)
        report_layer(name, count_a(index_a), count_b(index_b), number, touched, only_a, only_b)
        del region_a, region_b, difference, labels_a, labels_b
else:
    # Find the cells below the top that are drawn alike in both files
    # Shapes are compared as stored, which is stricter than by area. A cell that fails the
    # comparison only loses the pairing of its instances below, never the XOR itself.
    def signature(layout, cell):
        own = []
        for index in layout.layer_indexes():
            shapes = cell.shapes(index)
            if shapes.size():
                own.append((layer_name(layout.get_info(index)), sorted(shape.to_s() for shape in shapes.each())))
        own.sort()
        return own, sorted(instance.to_s(True) for instance in cell.each_inst())

    alike = {}

    def drawn_alike(name):
        if name not in alike:
            cell_a = layout_a.cell(name)
            cell_b = layout_b.cell(name)
            alike[name] = False
            if cell_a is not None and cell_b is not None and signature(layout_a, cell_a) == signature(layout_b, cell_b):
                alike[name] = all(drawn_alike(layout_a.cell(child).name) for child in cell_a.each_child_cell())
        return alike[name]

    differing_cells = sorted(cell.name for cell in layout_a.each_cell()
                             if cell.cell_index() != top_a.cell_index() and not drawn_alike(cell.name))
    differing_cells += sorted(cell.name for cell in layout_b.each_cell()
                              if cell.cell_index() != top_b.cell_index() and not drawn_alike(cell.name)
                              and layout_a.cell(cell.name) is None)
    say(f"{len(alike) - len(differing_cells)} cells drawn alike in both files, {len(differing_cells)} not"
        + (f", such as {', '.join(differing_cells[:5])}" if differing_cells else ""))

    # Pair the top cell's instances of cells drawn alike, by cell name, placement and array
    # Paired instances add the same shapes to both sides, so the XOR of everything left over
    # holds every difference. Each side's leftover goes into a cell of its own layout.
    def pairable(instance, layout):
        return not differing_cells or drawn_alike(layout.cell(instance.cell_index).name)

    rest_a = layout_a.create_cell(top_a.name + "$xor_rest")
    rest_b = layout_b.create_cell(top_b.name + "$xor_rest")
    rest_a.copy_shapes(top_a)
    rest_b.copy_shapes(top_b)

    uses_a = Counter()
    keys_a = []
    for instance in top_a.each_inst():
        keys_a.append(instance.to_s(True))
        uses_a[instance.cell_index] += instance.size()
    unpaired_a = Counter(keys_a)

    uses_b = Counter()
    instances_b = 0
    for instance in top_b.each_inst():
        key = instance.to_s(True)
        instances_b += 1
        uses_b[instance.cell_index] += instance.size()
        if unpaired_a[key] > 0 and pairable(instance, layout_b):
            unpaired_a[key] -= 1
        else:
            rest_b.insert(instance)

    for instance, key in zip(top_a.each_inst(), keys_a):
        if unpaired_a[key] > 0 or not pairable(instance, layout_a):
            rest_a.insert(instance)
            unpaired_a[key] -= 1
    say(f"{len(keys_a)} and {instances_b} top cell instances, {rest_a.child_instances()} and "
        f"{rest_b.child_instances()} not paired")
    del keys_a, unpaired_a

    count_a = flat_counts(layout_a, top_a, uses_a)
    count_b = flat_counts(layout_b, top_b, uses_b)

    # XOR each layer's leftover, then XOR both whole layouts inside that area
    # The leftover XOR holds every difference but can also hold shapes that a paired
    # instance covers on both sides, so the final XOR reads both layouts there.
    for name, index_a, index_b in layers:
        area = db.Region(rest_a.begin_shapes_rec(index_a)) ^ db.Region(rest_b.begin_shapes_rec(index_b))
        difference = db.Region()
        if not area.is_empty():
            near_a = db.Region(db.RecursiveShapeIterator(layout_a, top_a, index_a, area, False))
            near_b = db.Region(db.RecursiveShapeIterator(layout_b, top_b, index_b, area, False))
            difference = (near_a ^ near_b) & area

        # Check the leftover labels against the whole of the other layout
        only_a = set()
        only_b = set()
        candidates_a = labels(layout_a, rest_a, index_a)
        candidates_b = labels(layout_b, rest_b, index_b)
        for candidates, layout, top, index, only in ((candidates_a - candidates_b, layout_b, top_b, index_b, only_a),
                                                     (candidates_b - candidates_a, layout_a, top_a, index_a, only_b)):
            for label in candidates:
                x, y = label[1], label[2]
                if label not in labels(layout, top, index, db.Box(x - 1, y - 1, x + 1, y + 1)):
                    only.add(label)

        number, touched = record(name, difference.each(), only_a, only_b)
        report_layer(name, count_a(index_a), count_b(index_b), number, touched, only_a, only_b)

# Summarize and write the window list
differing = sorted(differences)
listed = " ".join(f"{column},{row}" for column, row in differing)
say(f"{len(differing)} of {len(windows)} windows differ" + (f": {listed}" if differing else ""))
for name, number in sorted(outside.items()):
    say(f"{number} differences on {name} lie outside every window")

if args.out:
    def sha256(path):
        digest = hashlib.sha256()
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
        return digest.hexdigest()

    with open(args.out, "w") as out:
        out.write(f"# scripts/gds_xor.py {path_a} sha256 {sha256(path_a)} {path_b} sha256 {sha256(path_b)}"
                  f" border {args.border} um\n")
        for key in sorted(windows):
            if key in differences:
                names = sorted(differences[key], key=lambda name: [int(part) for part in name.split("/")])
                out.write(f"{key[0]} {key[1]} differs {','.join(names)}\n")
            else:
                out.write(f"{key[0]} {key[1]} same\n")
    say(f"wrote {args.out}")

if args.same and (differing or outside):
    message = f"the layouts differ in {len(differing)} windows: {listed}" if differing else "the layouts differ"
    if outside:
        message += f", and {sum(outside.values())} differences lie outside every window"
    fail(message)
if args.same:
    say(f"PASS the layouts are the same in all {len(windows)} windows")
