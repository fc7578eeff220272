#!/usr/bin/env python3
"""Pin sides and spans of a routed DEF."""

import re
import sys

def_file = sys.argv[1]
text = open(def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
width = float(die.group(3)) / units
height = float(die.group(4)) / units
print("pins: die %.2f x %.2f um" % (width, height))

# Read each signal pin's layer and position
pins_section = text[text.index("\nPINS "):text.index("\nEND PINS")]
entries = re.split(r"\n\s*- ", pins_section)[1:]
if not entries:
    sys.exit("pins: no pins in %s" % def_file)
ports = {}
for entry in entries:
    name = entry.split()[0]
    if "+ USE SIGNAL" not in entry:
        continue
    direction = re.search(r"\+ DIRECTION (\w+)", entry).group(1).lower()
    layer = re.search(r"\+ LAYER (\S+)", entry).group(1)
    placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
    if not placed:
        sys.exit("pins: %s has no position" % name)
    x = float(placed.group(1)) / units
    y = float(placed.group(2)) / units

    # Name the edge that the pin sits on
    edges = {"west": x, "east": width - x, "south": y, "north": height - y}
    side = min(edges, key=edges.get)
    if edges[side] > 0.1:
        sys.exit("pins: %s at (%.3f, %.3f) is on no edge" % (name, x, y))
    along = y if side in ("west", "east") else x

    # Group the bits of a bus
    bus = re.match(r"(.+)\[(\d+)\]$", name)
    base = bus.group(1) if bus else name
    port = ports.setdefault(base, {"direction": direction, "bits": 0, "sides": set(),
                                   "layers": set(), "positions": []})
    port["bits"] += 1
    port["sides"].add(side)
    port["layers"].add(layer)
    port["positions"].append(along)

# Split each port's positions where bits lie more than 20 um apart
def spans(positions):
    positions = sorted(positions)
    groups = [[positions[0]]]
    for position in positions[1:]:
        if position - groups[-1][-1] > 20:
            groups.append([])
        groups[-1].append(position)
    return ", ".join("%.1f to %.1f" % (group[0], group[-1]) for group in groups)

# Print one line a port, by edge and then by position
order = {"north": 0, "west": 1, "east": 2, "south": 3}
counts = {}
for name, port in sorted(ports.items(), key=lambda item: (order[min(item[1]["sides"], key=order.get)], max(item[1]["positions"]))):
    sides = "/".join(sorted(port["sides"], key=order.get))
    for side in port["sides"]:
        counts[side] = counts.get(side, 0) + port["bits"]
    print("pins: %-16s %-6s %3d  %-6s %-6s %s um" % (
        name, port["direction"], port["bits"], sides, "/".join(sorted(port["layers"])),
        spans(port["positions"])))
for side in sorted(order, key=order.get):
    print("pins: %s edge %d signal pins" % (side, counts.get(side, 0)))
