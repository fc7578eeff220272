# Stream a routed DEF to GDS

import glob
import hashlib
import os
import sys

import pya

def_file = os.path.abspath(DEF)
gds_file = os.path.abspath(GDS)
platform = os.path.abspath(PLATFORM)

# Read the platform's technology with absolute LEF paths
# The technology file names its LEFs relative to the DEF's folder, and a DEF read from
# elsewhere would lose its vias with only a warning.
tech = pya.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
config = options.lefdef_config
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(platform, "lef", name + ".lef") for name in SRAMS.split()]
config.lef_files = lefs
config.read_lef_with_def = False

# Read the cell layouts for the standard cells
cell_layouts = []
for gds in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    cell_layout = pya.Layout()
    cell_layout.read(gds)
    cell_layouts.append(cell_layout)
config.macro_layouts = cell_layouts
options.lefdef_config = config

# Log the platform files that the stream reads, so that a GDS sum is tied to its inputs
def file_sum(path):
    return hashlib.sha256(open(path, "rb").read()).hexdigest()


print("stream: version %s" % pya.Application.instance().version())
for path in [os.path.join(platform, "KLayout", "asap7.lyt")] + lefs + sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    print("stream: platform %s %s" % (file_sum(path), os.path.relpath(path, platform)))
print("stream: reading %s" % def_file)
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Empty the SRAM cells
# The kit has no layout for the fakeram macros, so they stay black boxes, as in the
# platform's own flow.
for name in SRAMS.split():
    cell = layout.cell(name)
    if cell is not None:
        cell.clear()
        print("stream: %s left empty" % name)

# Refuse a cell that got no layout
empty = [cell.name for cell in layout.each_cell()
         if cell.is_empty() and cell.name not in SRAMS.split() and cell.cell_index() != top.cell_index()]
if empty:
    print("stream: ERROR %d cells have no layout, such as %s" % (len(empty), ", ".join(empty[:5])))
    sys.exit(1)

# Write without time stamps, so that the same layout always gives the same bytes and the
# file's sum can stand in the byte check beside the netlists and DEFs.
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(gds_file, save)
print("stream: wrote %s, top cell %s, %d cells, no time stamps" % (gds_file, top.name, layout.cells()))
print("stream: sha256 %s %s" % (file_sum(gds_file), os.path.basename(gds_file)))
