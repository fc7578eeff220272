#!/usr/bin/env python3
"""Die windows that sign-off DRC draws checked."""

# Run with the kit's Python, which has the layout database module:
#   $PYTHON_EXE scripts/drc_windows.py --die 272.16 136.08 --grid 28 14 RUN_FOLDER...
#   $PYTHON_EXE scripts/drc_windows.py --die 272.16 136.08 --grid 28 14 --seed N \
#       --stream-log build/flow/gds.log --record runs/drc/NAME/seed_NN.txt RUN_FOLDER
# A RUN_FOLDER is the --out of a sign-off run that included drc. A draw counts only if its
# drc check passed with its figures present, the deck ran on as many windows as the run's
# note gives, and every window left its marker database; any other draw counts for nothing
# and makes the script fail. With --record the one draw's window list, verdict, figures, run
# time, GDS sum, the stream's platform sums and its stock markers by window and rule are
# written to a small text record.

import argparse
import collections
import glob
import json
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
parser.add_argument("--grid", nargs=2, type=int, required=True, metavar=("COLUMNS", "ROWS"))
parser.add_argument("--boundary", default="235/0", help="die boundary layer, not clipped")
parser.add_argument("--seed", type=int, help="the draw's --seed, for the record")
parser.add_argument("--stream-log", help="the log of the stream that wrote the run's GDS, for the record")
parser.add_argument("--record", help="write the record of the one run given")
parser.add_argument("runs", nargs="+")
args = parser.parse_args()

pitch_x = args.die[0] / args.grid[0]
pitch_y = args.die[1] / args.grid[1]


def fail(text):
    print(f"drc windows: FAIL {text}")
    sys.exit(1)


# Find a window's grid cell from the clipped shapes
# Every clipped shape touches the window grown by a margin, and shapes are kept whole, so the
# box bounded by the shapes' inner sides lies around the window and its centre is the
# window's centre.
def window_cell(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cells()[0]
    inner = None
    for index in layout.layer_indexes():
        if str(layout.get_info(index)) == args.boundary:
            continue
        for shape in top.begin_shapes_rec(index).each():
            box = shape.shape().bbox().transformed(shape.trans())
            if inner is None:
                inner = [box.left, box.bottom, box.right, box.top]
            inner = [max(inner[0], box.left), max(inner[1], box.bottom),
                     min(inner[2], box.right), min(inner[3], box.top)]
    if inner is None:
        fail(f"{path}: no shape, cannot place the window")
    centre_x = (inner[0] + inner[2]) / 2 * layout.dbu
    centre_y = (inner[1] + inner[3]) / 2 * layout.dbu
    column = int(centre_x // pitch_x)
    row = int(centre_y // pitch_y)
    if not (0 <= column < args.grid[0] and 0 <= row < args.grid[1]):
        fail(f"{path}: centre ({centre_x:.3f}, {centre_y:.3f}) lies outside the die")
    return column, row


# Count the run's markers by rule, each in the grid cell that holds its centre
# A marker that two windows' clips both report is one line of the list at most, and is
# counted once, in the cell of its centre.
def run_markers(run):
    path = os.path.join(run, "drc", "violations.txt")
    if not os.path.exists(path):
        fail(f"{path} is missing; the draw counts for nothing")
    markers = set()
    lines = 0
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields:
            continue
        lines += 1
        try:
            left, bottom, right, top = (float(value) for value in fields[1:])
        except ValueError:
            fail(f"{path}:{number}: cannot read the marker line {line.strip()!r}")
        markers.add((fields[0], left, bottom, right, top))
    by_cell = collections.defaultdict(collections.Counter)
    for rule, left, bottom, right, top in markers:
        cell = (int((left + right) / 2 // pitch_x), int((bottom + top) / 2 // pitch_y))
        by_cell[cell][rule] += 1
    return by_cell, lines, len(markers)


# Read a run and refuse it unless its drc check passed whole
def read_run(run):
    report_path = os.path.join(run, "report.json")
    if not os.path.exists(report_path):
        fail(f"{report_path} is missing; the draw counts for nothing")
    report = json.load(open(report_path))
    check = report.get("checks", {}).get("drc")
    if check is None:
        fail(f"{report_path} has no drc check; the draw counts for nothing")
    figures = check.get("figures", {})
    violations = figures.get("drc_violations", {}).get("value")
    stock = figures.get("drc_stock_markers", {}).get("value")
    if check.get("status") != "pass":
        fail(f"{run}: the drc check {check.get('status')}ed; the draw counts for nothing")
    if violations is None or stock is None:
        fail(f"{run}: the drc check gave no violation or stock-marker figure; the draw counts for nothing")
    if violations != 0:
        fail(f"{run}: the drc check passed with {violations} violations")
    noted = [int(m.group(1)) for note in check.get("notes", [])
             for m in [re.search(r"the deck ran on (\d+) of the die's", note)] if m]
    if len(noted) != 1:
        fail(f"{run}: the drc check does not say how many windows the deck ran on")
    paths = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")),
                   key=lambda path: int(os.path.basename(path)[6:-4]))
    if len(paths) != noted[0]:
        fail(f"{run}: {len(paths)} window files, but the deck ran on {noted[0]} windows")
    windows = {}
    for path in paths:
        if not os.path.exists(path[:-4] + ".lyrdb"):
            fail(f"{path}: its marker database is missing; the draw counts for nothing")
        cell = window_cell(path)
        if cell in windows:
            fail(f"{run}: two windows fall in grid cell {cell}")
        windows[cell] = path
    gds = [(name, digest) for name, digest in report.get("inputs", {}).items() if name.endswith(".gds")]
    if len(gds) != 1:
        fail(f"{run}: the report names {len(gds)} GDS inputs")
    return report, check, windows, gds[0], violations, stock


if args.record and len(args.runs) != 1:
    fail("--record takes one run folder")

seen = set()
for run in args.runs:
    report, check, windows, gds, violations, stock = read_run(run)
    new = set(windows) - seen
    seen |= set(windows)
    print(f"drc windows: {run}: {check['status']}, {len(windows)} windows, {len(new)} not in an "
          f"earlier run, {violations} violations, {stock} stock markers, GDS sha256 {gds[1][:12]}")

total = args.grid[0] * args.grid[1]
print(f"drc windows: {len(seen)} distinct windows of {total} checked ({100.0 * len(seen) / total:.1f}%)")

if not args.record:
    sys.exit(0)

# Tie the run's GDS to the stream that wrote it
if args.seed is None or not args.stream_log:
    fail("--record needs --seed and --stream-log")
stream = open(args.stream_log).read().splitlines()
stream_sums = [line.split()[2] for line in stream if line.startswith("stream: sha256 ")]
if stream_sums != [gds[1]]:
    fail(f"the stream log {args.stream_log} wrote {stream_sums}, not the run's GDS {gds[1]}")
versions = [line[len("stream: version "):] for line in stream if line.startswith("stream: version ")]
platform = [line[len("stream: platform "):] for line in stream if line.startswith("stream: platform ")]
if len(versions) != 1 or not platform:
    fail(f"the stream log {args.stream_log} gives no version or platform sums")

# Write the record
by_cell, lines, distinct = run_markers(args.runs[0])
if lines != stock:
    fail(f"{args.runs[0]}: the marker list holds {lines} lines, the run counted {stock} stock markers")
rows = []
own_total = 0
for cell in sorted(windows):
    own = by_cell.get(cell, collections.Counter())
    own_total += sum(own.values())
    rules = " ".join(f"{rule}={count}" for rule, count in sorted(own.items()))
    rows.append(f"window {cell[0]} {cell[1]} markers {sum(own.values())} {rules}".rstrip())
margin_total = distinct - own_total
os.makedirs(os.path.dirname(os.path.abspath(args.record)), exist_ok=True)
with open(args.record, "w") as out:
    out.write("# Sign-off DRC draw, generated by scripts/drc_windows.py --record from the run folder of\n")
    out.write(f"# signoff run signoff/{report['name']}.toml --only drc --seed {args.seed} -j 2\n")
    out.write("# window COLUMN ROW markers N RULE=N...: the run's stock markers whose centre lies in the\n")
    out.write("# window's grid cell, by rule; margin_markers: those whose centre lies in a cell not drawn\n")
    out.write(f"configuration {report['name']}\n")
    out.write(f"seed {args.seed}\n")
    out.write(f"signoff {report['version']}\n")
    out.write(f"verdict {check['status']}\n")
    out.write(f"violations {violations}\n")
    out.write(f"stock_markers {stock}\n")
    out.write(f"seconds {check['seconds']}\n")
    out.write(f"gds {gds[1]} {gds[0]}\n")
    out.write(f"stream {versions[0]}\n")
    for line in platform:
        out.write(f"platform {line}\n")
    out.write(f"margin_markers {margin_total}\n")
    out.write(f"windows {len(windows)}\n")
    for row in rows:
        out.write(row + "\n")
print(f"drc windows: wrote {args.record}, {len(windows)} windows, {own_total} markers in their own cells, "
      f"{margin_total} in the margins")
