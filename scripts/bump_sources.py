#!/usr/bin/env python3
"""Bump feed points for the sign-off drop analysis."""

import re
import sys

PITCH = 40.0
PAD_HALF = 8.0
FEED_STEP = 2.0

def_file = sys.argv[1]
text = open(def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
width = float(die.group(3)) / units
height = float(die.group(4)) / units

# Collect the M9 straps of each net
special = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
straps = {"VDD": set(), "VSS": set()}
net = None
for line in special.splitlines():
    start = re.match(r"\s*- (\S+)", line)
    if start:
        net = start.group(1)
    wire = re.search(r"M9 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
    if wire and net in straps and wire.group(1) == wire.group(3):
        straps[net].add(float(wire.group(1)) / units)

# Place each rail's bumps on a 40 um grid, in the same columns, VSS half a pitch north of VDD
# A bump's 16 um pad lands on the M9 straps of its net beneath it through its whole area,
# so each such strap is fed every 2 um along the pad's height.
offsets = {"VDD": (PITCH / 2, PITCH / 2), "VSS": (PITCH / 2, PITCH)}
print("# Bump feed points, written by scripts/bump_sources.py from the routed DEF")
for name in ("VDD", "VSS"):
    x0, y0 = offsets[name]
    points = []
    y = y0
    while y < height:
        x = x0
        while x < width:
            for strap in sorted(straps[name]):
                if abs(strap - x) > PAD_HALF:
                    continue
                for step in range(-4, 5):
                    feed_y = y + step * FEED_STEP
                    if 0.0 < feed_y < height:
                        points.append('["M9", %.3f, %.3f]' % (strap, feed_y))
            x += PITCH
        y += PITCH
    print("sources.%s = [" % name)
    for point in points:
        print("  %s," % point)
    print("]")
    print("# %s: %d feed points" % (name, len(points)), file=sys.stderr)
