#!/usr/bin/env python3
"""Die windows that sign-off DRC draws checked."""

# Run with the kit's Python, which has the layout database module:
#   $PYTHON_EXE scripts/drc_windows.py --die 272.16 136.08 --grid 28 14 RUN_FOLDER...
# A RUN_FOLDER is the --out of a sign-off run that included drc.

import argparse
import glob
import json
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
parser.add_argument("--grid", nargs=2, type=int, required=True, metavar=("COLUMNS", "ROWS"))
parser.add_argument("--boundary", default="235/0", help="die boundary layer, not clipped")
parser.add_argument("runs", nargs="+")
args = parser.parse_args()

pitch_x = args.die[0] / args.grid[0]
pitch_y = args.die[1] / args.grid[1]


# Find a window's grid cell from the clipped shapes
# Shapes that touch the window are kept whole, so a densely drawn layer's box holds the
# window, and the box common to those layers lies inside it. Sparse layers are skipped,
# since a few shapes in one corner give a box that misses the window's centre.
def window_cell(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cells()[0]
    common = None
    for index in layout.layer_indexes():
        if str(layout.get_info(index)) == args.boundary:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        if region.count() < 100:
            continue
        box = region.bbox().to_dtype(layout.dbu)
        common = box if common is None else common & box
    if common is None or common.empty():
        raise SystemExit(f"drc windows: {path}: no common box, cannot place the window")
    centre = common.center()
    column = int(centre.x // pitch_x)
    row = int(centre.y // pitch_y)
    if not (0 <= column < args.grid[0] and 0 <= row < args.grid[1]):
        raise SystemExit(f"drc windows: {path}: centre {centre} lies outside the die")
    return column, row


# Read each run's windows and its drc verdict
seen = set()
failed = False
for run in args.runs:
    report_path = os.path.join(run, "report.json")
    if not os.path.exists(report_path):
        raise SystemExit(f"drc windows: {report_path} is missing")
    check = json.load(open(report_path))["checks"].get("drc")
    if check is None:
        raise SystemExit(f"drc windows: {report_path} has no drc check")
    paths = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
    if not paths:
        raise SystemExit(f"drc windows: {run}/drc holds no window")
    cells = {window_cell(path) for path in paths}
    if len(cells) != len(paths):
        raise SystemExit(f"drc windows: {run}: {len(paths)} windows fall in {len(cells)} grid cells")
    new = cells - seen
    seen |= cells
    figures = check.get("figures", {})
    violations = figures.get("drc_violations", {}).get("value")
    stock = figures.get("drc_stock_markers", {}).get("value")
    if check["status"] != "pass":
        failed = True
    print(f"drc windows: {run}: {check['status']}, {len(cells)} windows, {len(new)} not in an "
          f"earlier run, {violations} violations, {stock} stock markers")

total = args.grid[0] * args.grid[1]
print(f"drc windows: {len(seen)} distinct windows of {total} checked ({100.0 * len(seen) / total:.1f}%)")
sys.exit(1 if failed else 0)
