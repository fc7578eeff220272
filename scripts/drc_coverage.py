#!/usr/bin/env python3
"""Sign-off DRC coverage of one layout, pooled from its draw records."""

# Run with the kit's Python, which has the layout modules:
#   $PYTHON_EXE scripts/drc_coverage.py --die 272.16 136.08 --grid 28 14 --gds build/flow/final.gds \
#       --summary runs/drc/baroda_cei/coverage.txt --picture runs/drc/baroda_cei/coverage.png \
#       runs/drc/baroda_cei/seed_*.txt
# For an ECO revision, --base-records and --xor credit the base's draws with the windows
# that the XOR of the two layouts finds the same:
#   ... --base-records runs/drc/baroda_cei/seed_*.txt --xor runs/drc/baroda_cei_eco/xor.txt
# Records are pooled only across one GDS sum, which must be the sum of --gds; a record of a
# draw that did not pass, or whose windows are not on the grid, makes the script fail.

import argparse
import collections
import glob
import hashlib
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
parser.add_argument("--grid", nargs=2, type=int, required=True, metavar=("COLUMNS", "ROWS"))
parser.add_argument("--name", required=True, help="the configuration whose layout this is")
parser.add_argument("--gds", required=True, help="the layout that the records' draws read")
parser.add_argument("--base-records", nargs="*", default=[], help="draw records of the ECO revision's base")
parser.add_argument("--xor", help="the XOR of the base and this layout, by window")
parser.add_argument("--summary", help="write the coverage here")
parser.add_argument("--picture", help="draw the coverage here (PNG)")
parser.add_argument("records", nargs="*")
args = parser.parse_args()

columns, rows = args.grid
pitch_x = args.die[0] / columns
pitch_y = args.die[1] / rows


def fail(text):
    print(f"drc coverage: FAIL {text}")
    sys.exit(1)


def file_sum(path):
    return hashlib.sha256(open(path, "rb").read()).hexdigest()


# Read a draw record
def read_record(path):
    record = {"path": path, "windows": {}}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if fields[0] == "window":
            column, row = int(fields[1]), int(fields[2])
            if not (0 <= column < columns and 0 <= row < rows) or fields[3] != "markers":
                fail(f"{path}: cannot read {line.strip()!r}")
            rules = collections.Counter({rule: int(count) for rule, count in
                                         (item.split("=") for item in fields[5:])})
            if sum(rules.values()) != int(fields[4]):
                fail(f"{path}: window {column} {row} markers do not add up")
            record["windows"][(column, row)] = rules
        elif fields[0] in ("configuration", "verdict", "stream"):
            record[fields[0]] = " ".join(fields[1:])
        elif fields[0] == "windows":
            record["window_count"] = int(fields[1])
        elif fields[0] in ("seed", "violations", "stock_markers", "margin_markers"):
            record[fields[0]] = int(fields[1])
        elif fields[0] == "seconds":
            record["seconds"] = float(fields[1])
        elif fields[0] == "gds":
            record["gds"] = fields[1]
        elif fields[0] in ("signoff", "platform"):
            record.setdefault(fields[0], []).append(" ".join(fields[1:]))
        else:
            fail(f"{path}: cannot read {line.strip()!r}")
    for key in ("configuration", "seed", "verdict", "violations", "gds", "window_count", "seconds", "stream", "platform"):
        if key not in record:
            fail(f"{path}: no {key}")
    if record["verdict"] != "pass" or record["violations"] != 0:
        fail(f"{path}: the draw did not pass and counts for nothing")
    if len(record["windows"]) != record["window_count"]:
        fail(f"{path}: {len(record['windows'])} window lines, {record['window_count']} windows")
    return record


def read_records(paths, gds_sum, what):
    records = sorted((read_record(path) for path in paths), key=lambda record: record["seed"])
    for record in records:
        if record["gds"] != gds_sum:
            fail(f"{record['path']}: its draw read GDS {record['gds'][:12]}, not {what}'s {gds_sum[:12]}; "
                 f"draws are pooled only across one GDS")
    seeds = [record["seed"] for record in records]
    if len(set(seeds)) != len(seeds):
        fail(f"{what}: a seed is recorded twice")
    if len({tuple(record["platform"]) for record in records}) > 1 or len({record["stream"] for record in records}) > 1:
        fail(f"{what}: the records' streams read different platform files or KLayout versions")
    return records


gds_sum = file_sum(args.gds)
records = read_records(args.records, gds_sum, "the layout")
name = args.name
for record in records:
    if record["configuration"] != name:
        fail(f"{record['path']} is a draw of {record['configuration']}, not {name}")

# Windows that the base's draws stand for
same = set()
base_records = []
if args.base_records or args.xor:
    if not (args.base_records and args.xor):
        fail("--base-records and --xor go together")
    header = " ".join(line for line in open(args.xor) if line.startswith("#"))
    sums = re.findall(r"\b[0-9a-f]{64}\b", header)
    if gds_sum not in sums or len(sums) != 2:
        fail(f"{args.xor} does not name this layout's GDS {gds_sum[:12]} and one other")
    base_sum = [value for value in sums if value != gds_sum][0]
    base_records = read_records(args.base_records, base_sum, "the base")
    listed = set()
    for line in open(args.xor):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        cell = (int(fields[0]), int(fields[1]))
        if fields[2] == "same":
            same.add(cell)
        elif fields[2] != "differs":
            fail(f"{args.xor}: cannot read {line.strip()!r}")
        listed.add(cell)
    if len(listed) != columns * rows:
        fail(f"{args.xor} lists {len(listed)} windows, not {columns * rows}")

# Pool the draws, in the order of their seeds
checks = collections.Counter()
markers = {}
curve = []
seen = set()
for record in base_records:
    for cell, rules in record["windows"].items():
        if cell in same:
            checks[cell] += 1
            markers.setdefault(cell, rules)
credited = set(checks)
if base_records:
    print(f"drc coverage: {len(credited)} windows credited from {len(base_records)} base draws, "
          f"{columns * rows - len(same)} windows differ from the base")
seen |= credited
for record in records:
    new = 0
    for cell, rules in record["windows"].items():
        checks[cell] += 1
        markers.setdefault(cell, rules)
        if cell not in seen:
            new += 1
            seen.add(cell)
    curve.append((record["seed"], len(record["windows"]), new, len(seen), record["seconds"]))
    print(f"drc coverage: seed {record['seed']}: {new} new windows, {len(seen)} of {columns * rows}")

# Read the macro sizes from the kit's LEF files
# The GDS leaves the SRAM macros empty, so their instances have no box of their own.
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
macro_sizes = {}
for lef in glob.glob(os.path.join(platform, "lef", "fakeram*.lef")):
    master = None
    for line in open(lef):
        start = re.match(r"\s*MACRO (\S+)", line)
        if start:
            master = start.group(1)
        size = re.match(r"\s*SIZE ([0-9.]+) BY ([0-9.]+)", line)
        if size and master:
            macro_sizes[master] = (float(size.group(1)), float(size.group(2)))


def macro_box(instance):
    width, height = macro_sizes[instance.cell.name]
    return db.DBox(0, 0, width, height).transformed(instance.dcplx_trans)


# Say what each window holds
layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
holds = collections.defaultdict(lambda: {"cells": 0, "macros": []})
macro_boxes = []
for instance in top.each_inst():
    master = instance.cell.name
    if master.startswith("fakeram"):
        if master not in macro_sizes:
            fail(f"no LEF size for the macro {master}")
        box = macro_box(instance)
        macro_boxes.append(box)
        if not db.DBox(0, 0, args.die[0], args.die[1]).contains(box.p1) or \
                not db.DBox(0, 0, args.die[0], args.die[1]).contains(box.p2):
            fail(f"a {master} instance lies at {box}, outside the die")
        for column in range(int(box.left // pitch_x), min(columns, int(box.right // pitch_x) + 1)):
            for row in range(int(box.bottom // pitch_y), min(rows, int(box.top // pitch_y) + 1)):
                window = db.DBox(column * pitch_x, row * pitch_y, (column + 1) * pitch_x, (row + 1) * pitch_y)
                if (window & box).area() > 0:
                    covered = (window & box).area() / window.area()
                    holds[(column, row)]["macros"].append((master, covered))
        continue
    box = instance.dbbox()
    if master.endswith("ASAP7_75t_L") or master.endswith("ASAP7_75t_R") or master.endswith("ASAP7_75t_SL"):
        centre = box.center()
        holds[(int(centre.x // pitch_x), int(centre.y // pitch_y))]["cells"] += 1


def holding(cell):
    held = holds[cell]
    parts = []
    cover = sum(covered for _, covered in held["macros"])
    if cover >= 0.999:
        parts.append("wholly under SRAM macros")
    elif cover > 0:
        parts.append(f"{100 * cover:.0f}% under SRAM macros")
    parts.append(f"{held['cells']} standard cells")
    if args.xor:
        parts.append("same as the base" if cell in same else "differs from the base")
    return ", ".join(parts)


never = [(column, row) for row in range(rows) for column in range(columns) if checks[(column, row)] == 0]
under = [cell for cell in holds if sum(covered for _, covered in holds[cell]["macros"]) >= 0.999]
stock = collections.Counter()
for rules in markers.values():
    stock.update(rules)

lines = [
    f"# Sign-off DRC coverage of {name}, generated by scripts/drc_coverage.py from the draw records",
    f"gds {gds_sum}",
    f"draws {len(records)}" + (f", with {len(base_records)} base draws for the windows that the XOR finds the same" if base_records else ""),
    f"windows_checked {columns * rows - len(never)} of {columns * rows}",
    f"windows_under_macros {len(under)}, checked {sum(1 for cell in under if checks[cell])}",
    "# seed windows new total seconds",
]
lines += [f"curve {seed} {count} {new} {total} {seconds:.0f}" for seed, count, new, total, seconds in curve]
lines += ["# window COLUMN ROW: times checked, what it holds"]
lines += [f"window {column} {row} {checks[(column, row)]} {holding((column, row))}"
          for row in range(rows) for column in range(columns)]
lines += ["# stock markers by rule, over the checked windows, each window from one draw and each marker in the",
          "# window that holds its centre"]
lines += [f"stock {rule} {count}" for rule, count in sorted(stock.items())]
lines += [f"stock_total {sum(stock.values())}"]
lines += [f"never {column} {row} {holding((column, row))}" for column, row in never]
if args.summary:
    os.makedirs(os.path.dirname(os.path.abspath(args.summary)), exist_ok=True)
    open(args.summary, "w").write("\n".join(lines) + "\n")
    print(f"drc coverage: wrote {args.summary}")
print(f"drc coverage: {name}: {columns * rows - len(never)} of {columns * rows} windows checked over "
      f"{len(records)} draws" + (f" and {len(base_records)} base draws" if base_records else "") +
      f", {len(never)} never checked ({len([cell for cell in never if cell in under])} wholly under SRAM macros)")

if not args.picture:
    sys.exit(0)

# Draw each window shaded by how often it was checked, the macros outlined
picture = db.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("coverage")
shades = [("never checked", 0xd62728), ("once", 0xfdd0a2), ("twice", 0xfd8d3c),
          ("three or more times", 0x31a354), ("credited from the base", 0x9ecae1)]
shade_layers = [picture.layer(index + 1, 0) for index in range(len(shades))]
text_layer = picture.layer(50, 0)
macro_layer = picture.layer(60, 0)
die_layer = picture.layer(61, 0)
canvas.shapes(die_layer).insert(db.DBox(0, 0, args.die[0], args.die[1]))
for row in range(rows):
    for column in range(columns):
        cell = (column, row)
        count = checks[cell]
        shade = 0 if count == 0 else min(count, 3)
        if cell in credited and count == sum(1 for record in base_records if cell in record["windows"]):
            shade = 4
        box = db.DBox(column * pitch_x, row * pitch_y, (column + 1) * pitch_x, (row + 1) * pitch_y)
        canvas.shapes(shade_layers[shade]).insert(box.enlarged(-0.4, -0.4))
        canvas.shapes(text_layer).insert(db.DText(str(count), db.DTrans(box.center())))
for box in macro_boxes:
    canvas.shapes(macro_layer).insert(box)
view = lay.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
for (label, colour), layer_index in zip(shades, shade_layers):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{picture.get_info(layer_index).layer}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.name = label
    view.insert_layer(view.end_layers(), properties)
for layer_index, width in ((macro_layer, 2), (die_layer, 1), (text_layer, 1)):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{picture.get_info(layer_index).layer}/0"
    properties.frame_color = 0x000000
    properties.fill_color = 0x000000
    properties.dither_pattern = 1
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "3")
view.set_config("apply-text-trans", "false")
view.max_hier()
view.zoom_box(db.DBox(-1, -1, args.die[0] + 1, args.die[1] + 1))
width_pixels = 1400
height_pixels = int(width_pixels * (args.die[1] + 2) / (args.die[0] + 2))
view.save_image(args.picture, width_pixels, height_pixels)
print(f"drc coverage: wrote {args.picture}, {width_pixels} x {height_pixels}")
