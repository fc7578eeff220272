#!/usr/bin/env python3
"""How far a sign-off DRC draw's window clips reach past their windows, layer by layer."""

# Run with the kit's Python, which has the layout database module:
#   $PYTHON_EXE scripts/drc_clip_reach.py --gds build/flow/final.gds --die 272.16 136.08 \
#       --grid 28 14 RUN_FOLDER [--windows N] [--out FILE]
# RUN_FOLDER is the --out of a sign-off run that included drc; the GDS is the one the run
# read (its sum is compared with the run's report). Each clipped window GDS is compared with
# the whole layout, flattened:
# - the window is the grid cell (die divided by the grid) that holds the centre of the box
#   that every clipped shape touches;
# - context: the distance from the window's edge to the nearest shape of the layout that the
#   clip lacks, on each layer (every shape nearer than this is in the clip, so two shapes
#   facing each other across the edge within twice this distance share one clip);
# - reach: how far the clip's shapes extend past the window's edge, on each layer (shapes
#   that touch the clip's box are kept whole).
# The script fails on a run folder without windows, on a window that it can't place, on a
# GDS whose sum differs from the run's input, and on a layer whose context is below
# --min-context um in any window.

import argparse
import glob
import hashlib
import json
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True, help="the whole layout that the run read")
parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
parser.add_argument("--grid", nargs=2, type=int, required=True, metavar=("COLUMNS", "ROWS"))
parser.add_argument("--boundary", default="235/0", help="die boundary layer, not clipped")
parser.add_argument("--search", type=float, default=2.0, help="um past the window searched for missing shapes")
parser.add_argument("--min-context", type=float, default=0.0, help="fail below this context, um")
parser.add_argument("--windows", type=int, default=0, help="read only the first N windows (0: all)")
parser.add_argument("--out", help="write the per-window table here")
parser.add_argument("run")
args = parser.parse_args()


def fail(text):
    print(f"drc clip reach: FAIL {text}")
    sys.exit(1)


report_path = os.path.join(args.run, "report.json")
if not os.path.exists(report_path):
    fail(f"{report_path} is missing")
report = json.load(open(report_path))
digest = hashlib.sha256(open(args.gds, "rb").read()).hexdigest()
read_sums = [v for k, v in report.get("inputs", {}).items() if k.endswith(".gds")]
if read_sums != [digest]:
    fail(f"{args.gds} (sha256 {digest[:12]}) is not the GDS that the run read ({read_sums})")

paths = sorted(glob.glob(os.path.join(args.run, "drc", "window*.gds")),
               key=lambda p: int(os.path.basename(p)[6:-4]))
if not paths:
    fail(f"{args.run}/drc holds no window")
if args.windows:
    paths = paths[:args.windows]

full = db.Layout()
full.read(args.gds)
full_top = full.top_cell()
dbu = full.dbu
pitch_x = args.die[0] / args.grid[0]
pitch_y = args.die[1] / args.grid[1]
layers = {str(full.get_info(i)): i for i in full.layer_indexes() if str(full.get_info(i)) != args.boundary}


def distance(box, cell):
    """Chebyshev distance in um from a window to a box outside it (0 if they touch)."""
    dx = max(0, cell.left - box.right, box.left - cell.right)
    dy = max(0, cell.bottom - box.top, box.bottom - cell.top)
    return max(dx, dy) * dbu


def past(box, cell):
    """How far in um a box reaches past the window's edges (0 if it stays inside)."""
    return max(0, cell.left - box.left, box.right - cell.right,
               cell.bottom - box.bottom, box.top - cell.top) * dbu


context_by_layer = {}
reach_by_layer = {}
carried = set()
window_contexts = []
margins = []
rows = []
for path in paths:
    clip = db.Layout()
    clip.read(path)
    if abs(clip.dbu - dbu) > 1e-12:
        fail(f"{path}: database unit {clip.dbu} differs from the layout's {dbu}")
    top = clip.top_cells()[0]
    clip_layers = {str(clip.get_info(i)): i for i in clip.layer_indexes()}
    # The box that every clipped shape touches: its sides are bounded by the shapes
    inner = [-10**15, -10**15, 10**15, 10**15]   # max left, max bottom, min right, min top
    for name, index in clip_layers.items():
        if name == args.boundary:
            continue
        for shape in top.begin_shapes_rec(index).each():
            box = shape.shape().bbox().transformed(shape.trans())
            inner[0] = max(inner[0], box.left)
            inner[1] = max(inner[1], box.bottom)
            inner[2] = min(inner[2], box.right)
            inner[3] = min(inner[3], box.top)
    if inner[0] == -10**15:
        fail(f"{path}: no shape to place the window by")
    centre_x = (inner[0] + inner[2]) / 2 * dbu
    centre_y = (inner[1] + inner[3]) / 2 * dbu
    column, row = int(centre_x // pitch_x), int(centre_y // pitch_y)
    if not (0 <= column < args.grid[0] and 0 <= row < args.grid[1]):
        fail(f"{path}: centre ({centre_x:.3f}, {centre_y:.3f}) lies outside the die")
    cell = db.Box(round(column * pitch_x / dbu), round(row * pitch_y / dbu),
                  round((column + 1) * pitch_x / dbu), round((row + 1) * pitch_y / dbu))
    # How far the touched box lies outside the window on each side (inner bounds)
    margin = ((cell.left - inner[2]) * dbu, (cell.bottom - inner[3]) * dbu,
              (inner[0] - cell.right) * dbu, (inner[1] - cell.top) * dbu)
    margins.append(margin)
    search = cell.enlarged(round(args.search / dbu), round(args.search / dbu))
    window_context = {}
    for name, index in layers.items():
        whole = db.Region(full_top.begin_shapes_rec_touching(index, search))
        if name in clip_layers:
            clipped = db.Region(top.begin_shapes_rec(clip_layers[name]))
        else:
            clipped = db.Region()
        # Each shape of the layout on its own: missing if no part of the clip covers it whole
        whole.merged_semantics = False
        missing = whole.not_inside(clipped)
        nearest = min((distance(p.bbox(), cell) for p in missing.each()), default=None)
        context = args.search if nearest is None else nearest
        window_context[name] = context
        context_by_layer[name] = min(context_by_layer.get(name, context), context)
        if clipped.count():
            reach = past(clipped.bbox(), cell)
            reach_by_layer[name] = max(reach_by_layer.get(name, 0.0), reach)
    carried |= {name for name in clip_layers if name != args.boundary}
    window_contexts.append((os.path.basename(path), column, row, margin, window_context))

# Layers that no clip carries are left out of each window's nearest missing shape
for name, column, row, margin, window_context in window_contexts:
    worst = min(context for layer, context in window_context.items() if layer in carried)
    rows.append((name, column, row, margin, worst))
    print(f"drc clip reach: {name} window ({column}, {row}), the box that all its shapes touch lies "
          f"{min(margin):.3f} to {max(margin):.3f} um past the window's sides, nearest missing shape "
          f"{worst:.3f} um past the edge")

print(f"drc clip reach: {len(paths)} windows of {args.run}, GDS sha256 {digest}")
print(f"drc clip reach: window {pitch_x:.3f} x {pitch_y:.3f} um; the box that all shapes of a clip touch "
      f"lies {min(min(m) for m in margins):.3f} to {max(max(m) for m in margins):.3f} um past the window's sides")
print("drc clip reach: layer, context (nearest shape missing from a clip, um past the window edge, "
      f"at most the {args.search} um searched), reach (farthest clipped shape past the edge, um)")
low = []
table = []
for name in sorted(layers, key=lambda n: tuple(int(x) for x in n.split("/"))):
    context = context_by_layer.get(name)
    reach = reach_by_layer.get(name)
    if name not in carried:
        shapes = full_top.begin_shapes_rec(layers[name]).each()
        count = sum(1 for _ in shapes)
        print(f"drc clip reach: layer {name:7s} in no clip ({count} shapes in the layout)")
        table.append(f"layer {name} in_no_clip {count}")
        continue
    print(f"drc clip reach: layer {name:7s} context {context:.3f} reach {reach:.3f}")
    table.append(f"layer {name} context {context:.3f} reach {reach:.3f}")
    if context < args.min_context:
        low.append(name)
if args.out:
    with open(args.out, "w") as out:
        out.write(f"# Window clips of a sign-off DRC draw against the whole layout, generated by\n")
        out.write(f"# scripts/drc_clip_reach.py from {len(paths)} windows of one run, GDS sha256 {digest}\n")
        out.write(f"# layer L context C reach R: every shape of the layout within C um of a window is in its clip,\n")
        out.write(f"# and the clip's shapes reach up to R um past the window; in_no_clip N: the layer is not clipped\n")
        for line in table:
            out.write(line + "\n")
        out.write("# window FILE COLUMN ROW: how far the box that all its shapes touch lies past each side (left,\n")
        out.write("# bottom, right, top; below zero at the die's edge), and the nearest missing shape, in um\n")
        for name, column, row, margin, worst in rows:
            out.write(f"window {name} {column} {row} " + " ".join(f"{m:.3f}" for m in margin) + f" {worst:.3f}\n")
if low:
    fail(f"layers {', '.join(low)} carry less than {args.min_context} um of context past the window edge")
print("drc clip reach: done")
