#!/usr/bin/env python3
"""Static drop of one rail, broken down by layer along the path to its worst point."""

import argparse
import heapq
import re
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("--net", required=True)
parser.add_argument("--spice", required=True, help="resistor network of the rail")
parser.add_argument("--current", required=True, help="segment currents of a sign-off drop run")
parser.add_argument("--config", required=True, help="sign-off configuration with the feed points")
parser.add_argument("--box", help="x0,y0,x1,y1 in um: look for the worst node inside it only")
parser.add_argument("--supply", type=float, default=0.7)
args = parser.parse_args()
ground = args.net == "VSS"


def node_key(layer, x, y):
    return (layer, int(round(float(x) * 1000)), int(round(float(y) * 1000)))


# Read the resistors, parallel ones combined
print(f"ir breakdown: reading {args.spice}", flush=True)
conductance = {}
pattern = re.compile(r"^R\S+ (?:ITerm)?Node_(\w+?)_(\d+)_(\d+) (?:ITerm)?Node_(\w+?)_(\d+)_(\d+) R=(\S+)")
with open(args.spice) as spice:
    for line in spice:
        match = pattern.match(line)
        if not match:
            continue
        first = (match.group(1), int(match.group(2)), int(match.group(3)))
        second = (match.group(4), int(match.group(5)), int(match.group(6)))
        if first == second:
            continue
        edge = (min(first, second), max(first, second))
        conductance[edge] = conductance.get(edge, 0.0) + 1.0 / float(match.group(7))
if not conductance:
    sys.exit("ir breakdown: no resistor read")

# Read the segment currents and attach each to its resistor
print(f"ir breakdown: reading {args.current}", flush=True)
neighbours = {}
missing = 0
with open(args.current) as current:
    header = current.readline()
    if not header.startswith("Node0 Layer"):
        sys.exit(f"ir breakdown: unexpected header in {args.current}")
    for line in current:
        fields = line.strip().split(",")
        if len(fields) != 7:
            sys.exit(f"ir breakdown: unparsed line: {line.strip()}")
        first = node_key(*fields[0:3])
        second = node_key(*fields[3:6])
        edge = (min(first, second), max(first, second))
        if edge not in conductance:
            missing += 1
            continue
        drop = float(fields[6]) / conductance[edge]
        neighbours.setdefault(first, []).append((second, drop, float(fields[6])))
        neighbours.setdefault(second, []).append((first, drop, float(fields[6])))
if missing:
    sys.exit(f"ir breakdown: {missing} current segments have no resistor")

# Find the feed points, the net's nodes inside each 0.6 um source box
with open(args.config, "rb") as config_file:
    config = tomllib.load(config_file)
points = config["power"]["sources"][args.net]
sources = set()
for layer, x, y in points:
    low_x, high_x = int((x - 0.3) * 1000), int((x + 0.3) * 1000)
    low_y, high_y = int((y - 0.3) * 1000), int((y + 0.3) * 1000)
    for node in neighbours:
        if node[0] == layer and low_x <= node[1] <= high_x and low_y <= node[2] <= high_y:
            sources.add(node)
print(f"ir breakdown: {len(neighbours)} nodes, {len(sources)} feed nodes at {len(points)} points", flush=True)
if not sources:
    sys.exit("ir breakdown: no node at the feed points")

# Rebuild the node voltages outward from the feeds, largest margin first
# Every instance draws current, so each node's supply side is reached before it: its
# voltage is that neighbour's less the segment's drop.
margin = {}
parent = {}
heap = [(0.0, node, ("", 0, 0), 0.0) for node in sources]
heapq.heapify(heap)
while heap:
    loss, node, previous, step = heapq.heappop(heap)
    if node in margin:
        continue
    margin[node] = loss
    parent[node] = (previous if previous[0] else None, step)
    for other, drop, amps in neighbours[node]:
        if other not in margin:
            heapq.heappush(heap, (loss + drop, other, node, drop))

# Pick the worst node, inside the box if one is given
candidates = margin
if args.box:
    x0, y0, x1, y1 = (int(float(value) * 1000) for value in args.box.split(","))
    candidates = {node: loss for node, loss in margin.items() if x0 <= node[1] <= x1 and y0 <= node[2] <= y1}
worst = max(candidates, key=candidates.get)
total = margin[worst]
sign = 1 if ground else -1
print(f"ir breakdown: worst node {worst[0]} ({worst[1] / 1000:.3f}, {worst[2] / 1000:.3f}) um, "
      f"{total * 1000:.2f} mV, {100 * total / args.supply:.2f}% of {args.supply} V", flush=True)


# Walk back to the feed and sum the drop by part
def part_of(first, second):
    layers = {first[0], second[0]}
    if layers == {"M9"}:
        return "M9 straps"
    if layers == {"M8", "M9"}:
        return "M8 to M9 cut"
    if layers == {"M8"}:
        return "M8 straps"
    if layers == {"M4"}:
        return "macro M4 pins"
    if layers <= {"M4", "M5", "M6", "M7", "M8"}:
        return "stack M4 to M8"
    if layers <= {"M2", "M3", "M4"}:
        return "stack M2 to M4"
    return "M1 and M2 rails"


# At each node the walk takes the supply-side neighbour that brings the most current.
# Every supply-side neighbour is higher by exactly its segment's drop, so the parts add
# up to the total along any such path.
parts = {}
path = []
node = worst
while margin[node] > 0.0:
    tolerance = 1e-9 + 1e-4 * margin[node]
    upstream = [(amps, other, drop) for other, drop, amps in neighbours[node]
                if abs(margin[other] + drop - margin[node]) <= tolerance and margin[other] < margin[node]]
    if not upstream:
        previous, step = parent[node]
    else:
        amps, previous, step = max(upstream)
    name = part_of(previous, node)
    parts[name] = parts.get(name, 0.0) + step
    path.append((previous, node, step))
    node = previous
order = ["M9 straps", "M8 to M9 cut", "M8 straps", "stack M4 to M8", "stack M2 to M4", "macro M4 pins", "M1 and M2 rails"]
print(f"ir breakdown: feed point {node[0]} ({node[1] / 1000:.3f}, {node[2] / 1000:.3f}) um, {len(path)} segments")
for name in order:
    if name in parts:
        print(f"ir breakdown: {name:16s} {parts[name] * 1000:7.2f} mV")
print(f"ir breakdown: {'total':16s} {sum(parts.values()) * 1000:7.2f} mV")

# Show where the path turns from one layer to another
print("ir breakdown: path from the feed, by run of one part")
run_name = None
run_start = None
run_drop = 0.0
for previous, current, step in reversed(path):
    name = part_of(previous, current)
    if name != run_name:
        if run_name is not None:
            print(f"  {run_name:16s} ({run_start[1] / 1000:8.3f}, {run_start[2] / 1000:8.3f}) to "
                  f"({previous[1] / 1000:8.3f}, {previous[2] / 1000:8.3f}) {run_drop * 1000:6.2f} mV")
        run_name, run_start, run_drop = name, previous, 0.0
    run_drop += step
print(f"  {run_name:16s} ({run_start[1] / 1000:8.3f}, {run_start[2] / 1000:8.3f}) to "
      f"({worst[1] / 1000:8.3f}, {worst[2] / 1000:8.3f}) {run_drop * 1000:6.2f} mV")
