#!/bin/sh
# Clip reach: a window clip that lacks the M2 wires just past its edge must fail
# Usage: sh tests/drc_clip_reach_fail.sh RUN_FOLDER LAYOUT.gds OUTDIR
# RUN_FOLDER is a sign-off drc run (report.json and drc/window0.gds are read).
set -u
run=$1 gds=$2 out=$3
reach="$PYTHON_EXE scripts/drc_clip_reach.py --die 272.16 136.08 --grid 28 14 --gds $gds --min-context 0.5 --windows 1"
rm -rf "$out" && mkdir -p "$out/good/drc" "$out/cut/drc"
cp "$run/report.json" "$out/good/" && cp "$run/report.json" "$out/cut/"
cp "$run/drc/window0.gds" "$out/good/drc/"
status=0

# Cut the M2 shapes that lie wholly outside the window and within 0.3 um of it
$PYTHON_EXE - "$run/drc/window0.gds" "$out/cut/drc/window0.gds" <<'PY'
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cells()[0]
pitch = 272.16 / 28
inner = [-10**15, -10**15, 10**15, 10**15]
for index in layout.layer_indexes():
    if str(layout.get_info(index)) == "235/0":
        continue
    for shape in top.each_shape(index):
        box = shape.bbox()
        inner = [max(inner[0], box.left), max(inner[1], box.bottom), min(inner[2], box.right), min(inner[3], box.top)]
centre_x = (inner[0] + inner[2]) / 2 * layout.dbu
centre_y = (inner[1] + inner[3]) / 2 * layout.dbu
window = db.DBox(centre_x // pitch * pitch, centre_y // pitch * pitch,
                 (centre_x // pitch + 1) * pitch, (centre_y // pitch + 1) * pitch)
near = window.enlarged(0.3, 0.3)
metal = layout.find_layer(20, 0)
cut = [shape for shape in top.each_shape(metal)
       if not shape.dbbox().overlaps(window) and shape.dbbox().touches(near)]
for shape in cut:
    top.shapes(metal).erase(shape)
layout.write(sys.argv[2])
print(f"clip reach fail: cut {len(cut)} M2 shapes within 0.3 um outside window {window}")
PY

# Pass the unchanged clip, fail the cut one
echo "clip reach fail: unchanged clip, expected to pass"
$reach "$out/good" > "$out/good.log" 2>&1 || { tail -3 "$out/good.log"; echo "clip reach fail: FAIL the unchanged clip failed"; status=1; }
echo "clip reach fail: clip without the M2 wires past its edge, expected to fail"
if $reach "$out/cut" > "$out/cut.log" 2>&1; then
  echo "clip reach fail: FAIL the cut clip passed"; status=1
else
  grep -E "FAIL|layer 20/0" "$out/cut.log"
fi
[ $status -eq 0 ] && echo "clip reach fail: PASS"
exit $status
