#!/usr/bin/env python3
"""Small sign-off DRC run folders for the window counter's failing inputs."""

# Run with the kit's Python: $PYTHON_EXE tests/drc_windows_case.py OUTDIR
# Writes OUTDIR/good (a passing draw of two windows) and one folder for each way a draw
# must be refused, each a copy of good with one fault.

import hashlib
import json
import os
import shutil
import sys

import klayout.db as db

out = sys.argv[1]
pitch = 272.16 / 28
good = os.path.join(out, "good")
shutil.rmtree(out, ignore_errors=True)
os.makedirs(os.path.join(good, "drc"))


# Draw a window's clip: wires on M2 over the grid cell and 0.6 um past it
def write_window(index, column, row):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("baroda_cei")
    metal = layout.layer(20, 0)
    left, bottom = column * pitch - 0.6, row * pitch - 0.6
    for track in range(200):
        y = bottom + 0.024 + track * 0.054
        top.shapes(metal).insert(db.DBox(left, y, left + pitch + 1.2, y + 0.018))
    layout.write(os.path.join(good, "drc", f"window{index}.gds"))
    open(os.path.join(good, "drc", f"window{index}.lyrdb"), "w").write("<report-database/>\n")


write_window(0, 3, 4)
write_window(1, 20, 9)
markers = ["M1.S.2 30.100 39.000 30.120 39.020", "M1.S.2 31.000 40.000 31.020 40.020",
           "M8.W.2 200.000 90.000 200.100 90.100", "M8.W.2 203.000 87.200 203.100 87.400"]
open(os.path.join(good, "drc", "violations.txt"), "w").write("\n".join(markers) + "\n")
gds_sum = hashlib.sha256(b"case layout").hexdigest()
report = {
    "version": "case", "name": "baroda_cei", "verdict": "PARTIAL",
    "inputs": {"build/flow/final.gds": gds_sum},
    "checks": {"drc": {
        "status": "pass", "seconds": 12.5,
        "figures": {"drc_violations": {"value": 0}, "drc_stock_markers": {"value": len(markers)}},
        "notes": ["the deck ran on 2 of the die's 392 windows; --seed draws others"]}},
}
json.dump(report, open(os.path.join(good, "report.json"), "w"), indent=1)
open(os.path.join(out, "gds.log"), "w").write(
    f"stream: version KLayout case\nstream: platform {'0' * 64} lef/case.lef\nstream: sha256 {gds_sum} final.gds\n")
open(os.path.join(out, "gds_other.log"), "w").write(
    f"stream: version KLayout case\nstream: platform {'0' * 64} lef/case.lef\nstream: sha256 {'1' * 64} final.gds\n")


# Copy good with one fault
def fault(name, edit):
    folder = os.path.join(out, name)
    shutil.copytree(good, folder)
    edit(folder)


def edit_report(change):
    def edit(folder):
        path = os.path.join(folder, "report.json")
        data = json.load(open(path))
        change(data["checks"]["drc"])
        json.dump(data, open(path, "w"))
    return edit


fault("check_failed", edit_report(lambda check: check.update(status="fail")))
fault("no_figures", edit_report(lambda check: check.update(figures={})))
fault("no_report", lambda folder: os.remove(os.path.join(folder, "report.json")))
fault("no_marker_database", lambda folder: os.remove(os.path.join(folder, "drc", "window1.lyrdb")))
fault("window_missing", lambda folder: [os.remove(os.path.join(folder, "drc", f"window1.{ext}")) for ext in ("gds", "lyrdb")])
fault("markers_short", lambda folder: open(os.path.join(folder, "drc", "violations.txt"), "w").write("\n".join(markers[:3]) + "\n"))
fault("marker_unread", lambda folder: open(os.path.join(folder, "drc", "violations.txt"), "a").write("M1.S.2 30.1 39.0 x 39.02\n"))
print(f"drc windows case: wrote {out}")
