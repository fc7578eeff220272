#!/usr/bin/env python3
"""Layout picture with the cells coloured by unit."""

import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# Units in data-flow order, each with its colour
UNITS = [
    ("u_ingest", "ingest", 0x1f77b4),
    ("u_raw_bank", "raw banks", 0x1f77b4),
    ("u_smoother", "smoother", 0x2ca02c),
    ("u_smoothed_bank", "smoothed banks", 0x2ca02c),
    ("u_fit", "fit and feeder", 0xff7f0e),
    ("u_lane_0", "lane", 0xd62728),
    ("u_coef", "coefficient banks", 0x9467bd),
    ("u_east", "east registers", 0x8c564b),
    ("u_seq", "sequencer", 0xe377c2),
    ("u_axi", "register interface", 0x17becf),
]
OTHER = ("", "clock tree, repair and ports", 0x7f7f7f)


def unit_of(name):
    for prefix, label, colour in UNITS:
        if name.startswith(prefix):
            return prefix, label, colour
    return OTHER


# Read the cell and macro sizes from the kit's LEF files
print("unit picture: reading cell sizes", flush=True)
sizes = {}
lef_files = glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
lef_files += glob.glob(os.path.join(platform, "lef", "fakeram*.lef"))
for lef in lef_files:
    master = None
    for line in open(lef):
        start = re.match(r"\s*MACRO (\S+)", line)
        if start:
            master = start.group(1)
        size = re.match(r"\s*SIZE ([0-9.]+) BY ([0-9.]+)", line)
        if size and master:
            sizes[master] = (float(size.group(1)), float(size.group(2)))

# Read the placed components of the DEF
print(f"unit picture: reading {def_file}", flush=True)
text = open(def_file).read()
units_per_um = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units_per_um for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
pattern = re.compile(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("units")
layers = {}
for index, (prefix, label, colour) in enumerate(UNITS + [OTHER]):
    layers[prefix] = layout.layer(index + 1, 0)
macro_layer = layout.layer(100, 0)
die_layer = layout.layer(101, 0)
top.shapes(die_layer).insert(db.DBox(die[0], die[1], die[2], die[3]))

# Give each unnamed gate the unit of the registers that it feeds
# Synthesis keeps the names of registers and macros only, so a gate takes the unit of
# the first named instance reached backwards from it through data pins. Clock pins are
# not followed, so the clock tree keeps no unit.
print("unit picture: tracing the netlist", flush=True)
OUTPUTS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H"}
nets = text[text.index("\nNETS"):text.index("\nEND NETS")]
drivers = {}
inputs = {}
for net in nets.split(";"):
    pins = re.findall(r"\( (\S+) (\S+) \)", net)
    driver = [inst for inst, pin in pins if pin in OUTPUTS or pin.startswith("rd_out")]
    if len(driver) != 1:
        continue
    for inst, pin in pins:
        if inst == driver[0] or inst == "PIN" or pin in OUTPUTS or pin.startswith("rd_out"):
            continue
        if pin in ("CLK", "clk"):
            continue
        inputs.setdefault(inst, []).append(driver[0])
unit = {}
queue = []
for match in pattern.finditer(components):
    name = match.group(1).replace("\\", "")
    prefix = unit_of(name)[0]
    if prefix:
        unit[match.group(1)] = prefix
        queue.append(match.group(1))
while queue:
    following = []
    for inst in queue:
        for source in inputs.get(inst, []):
            if source not in unit:
                unit[source] = unit[inst]
                following.append(source)
    queue = following
labels = {prefix: (prefix, label, colour) for prefix, label, colour in UNITS}

counts = {}
for match in pattern.finditer(components):
    name, master, x, y, orient = match.groups()
    if master.startswith(("FILLER", "TAPCELL", "DECAP")) or master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x0 = float(x) / units_per_um
    y0 = float(y) / units_per_um
    prefix, label, colour = labels.get(unit.get(name), OTHER)
    box = db.DBox(x0, y0, x0 + width, y0 + height)
    top.shapes(layers[prefix]).insert(box)
    if master.startswith("fakeram"):
        top.shapes(macro_layer).insert(box)
    counts[label] = counts.get(label, 0) + 1
for label, count in sorted(counts.items()):
    print(f"unit picture: {label}: {count} instances")

# Draw the units filled, the macros and the die as outlines
view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for prefix, label, colour in UNITS + [OTHER]:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layers[prefix]).layer}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.name = label
    view.insert_layer(view.end_layers(), properties)
for layer_index, colour in ((macro_layer, 0x000000), (die_layer, 0x000000)):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer_index).layer}/0"
    properties.frame_color = colour
    properties.dither_pattern = 1
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_box(db.DBox(die[0], die[1], die[2], die[3]))
width_pixels = 800
height_pixels = int(width_pixels * (die[3] - die[1]) / (die[2] - die[0]))
view.save_image(png_file, width_pixels, height_pixels)
print(f"unit picture: wrote {png_file}, {width_pixels} x {height_pixels}")
