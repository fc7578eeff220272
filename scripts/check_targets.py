#!/usr/bin/env python3
"""Check the targets that sign-off does not measure."""

import argparse
import re
import sys

SLVT_LIMIT = 0.28
UTILIZATION = 0.60
UTILIZATION_TOLERANCE = 0.01
SKEW_LIMIT_PS = 30.0
INSERTION_MATCH_PS = 10.0
CHANNEL_USE_LIMIT = 0.90

parser = argparse.ArgumentParser()
parser.add_argument("--floorplan", required=True, help="floorplan log with the netlist's areas")
parser.add_argument("--freeze", required=True, help="area report of the synthesis without clock gates")
parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
parser.add_argument("--netlist", required=True, help="final netlist")
parser.add_argument("--clocks", required=True, help="clock report of the routed layout")
parser.add_argument("--route-use", required=True, help="channel use from global routing")
parser.add_argument("--sram-pins", required=True, help="SRAM pin report from detailed routing")
parser.add_argument("--misses", help="listed misses of the targets: configuration, target, reason")
parser.add_argument("--name", default="baroda_cei", help="sign-off configuration name, for the listed misses")
args = parser.parse_args()

failures = 0

# Read the listed misses of this configuration
# A listed target that misses is printed as LISTED; a listed one that passes fails, so that
# the row is taken out.
misses = {}
if args.misses:
    for line in open(args.misses):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split(None, 2)
        if len(fields) < 3:
            sys.exit("targets: FAIL, unparsed line in %s: %s" % (args.misses, line.strip()))
        if fields[0] == args.name:
            misses[fields[1]] = fields[2].strip()


def verdict(name, passed, detail):
    global failures
    if name in misses:
        reason = misses.pop(name)
        if passed:
            print("targets: FAIL %s: %s; it passes, but %s lists it as a miss, so take the row out"
                  % (name, detail, args.misses))
            failures += 1
        else:
            print("targets: LISTED %s: %s (%s)" % (name, detail, reason))
        return
    print("targets: %s %s: %s" % ("PASS" if passed else "FAIL", name, detail))
    if not passed:
        failures += 1


def read_figures(path):
    figures = {}
    for line in open(path):
        fields = line.split()
        if len(fields) != 2:
            sys.exit("targets: FAIL, unparsed line in %s: %s" % (path, line.strip()))
        figures[fields[0]] = float(fields[1])
    return figures


def need(figures, key, path):
    if key not in figures:
        sys.exit("targets: FAIL, %s has no %s" % (path, key))
    return figures[key]


# Check the starting utilization against the frozen core
areas = re.search(r"^floorplan: cell area ([0-9.]+) um2, macro area ([0-9.]+) um2", open(args.floorplan).read(), re.M)
if not areas:
    sys.exit("targets: FAIL, no areas in %s" % args.floorplan)
text = open(args.def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)
if not rows:
    sys.exit("targets: FAIL, no rows in %s" % args.def_file)
row_height = 0.27 * units
x0 = min(int(row[0]) for row in rows)
y0 = min(int(row[1]) for row in rows)
x1 = max(int(row[0]) + int(row[2]) * int(row[3]) for row in rows)
y1 = max(int(row[1]) for row in rows) + row_height
core_area = (x1 - x0) * (y1 - y0) / units / units
freeze = read_figures(args.freeze)
freeze_area = need(freeze, "cell_area_um2", args.freeze) + float(areas.group(2))
utilization = freeze_area / core_area
verdict("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
        "the frozen RTL synthesized without clock gates, cells and macros %.1f um2, fills %.2f%%"
        " of the %.1f um2 core (%.0f%% +- %.0f)"
        % (freeze_area, 100 * utilization, core_area, 100 * UTILIZATION, 100 * UTILIZATION_TOLERANCE))
area = float(areas.group(1)) + float(areas.group(2))
print("targets: with its clock gates the netlist's cells and macros, %.1f um2, fill %.2f%% of the core"
      % (area, 100 * area / core_area))

# Check the SLVT share of the final netlist's cells
counts = {"L": 0, "R": 0, "SL": 0}
for match in re.finditer(r"^\s*\w+_ASAP7_75t_(L|R|SL)\s", open(args.netlist).read(), re.M):
    counts[match.group(1)] += 1
cells = sum(counts.values())
if cells == 0:
    sys.exit("targets: FAIL, no cells in %s" % args.netlist)
share = counts["SL"] / cells
verdict("slvt_share", share <= SLVT_LIMIT,
        "%d of %d cells SLVT, %.1f%% (at most %.0f%%)" % (counts["SL"], cells, 100 * share, 100 * SLVT_LIMIT))

# Check skew within each clock and the match of insertion delays
clocks = {}
for line in open(args.clocks):
    fields = line.split()
    if len(fields) < 11 or fields[1] != "sinks":
        sys.exit("targets: FAIL, unparsed line in %s: %s" % (args.clocks, line.strip()))
    clocks[fields[0]] = dict(zip(fields[1::2], map(float, fields[2::2])))
for clock in ("clk", "aclk"):
    if clock not in clocks:
        sys.exit("targets: FAIL, %s has no %s" % (args.clocks, clock))
    figures = clocks[clock]
    verdict("skew_" + clock, figures["skew"] <= SKEW_LIMIT_PS,
            "%d sinks, insertion %.1f to %.1f ps, skew %.1f ps (at most %.0f)"
            % (figures["sinks"], figures["min"], figures["max"], figures["skew"], SKEW_LIMIT_PS))
difference = clocks["aclk"]["mean"] - clocks["clk"]["mean"]
verdict("insertion_match", abs(difference) <= INSERTION_MATCH_PS,
        "mean insertion clk %.1f ps, aclk %.1f ps, apart %.1f ps (at most %.0f)"
        % (clocks["clk"]["mean"], clocks["aclk"]["mean"], difference, INSERTION_MATCH_PS))

# Check global-route use between macros
use = read_figures(args.route_use)
overflow = need(use, "channel_overflow_gcells", args.route_use)
layers = {key[len("channel_use_"):]: value for key, value in use.items() if key.startswith("channel_use_")}
if sorted(layers) != ["M2", "M3", "M4", "M5", "M6", "M7"]:
    sys.exit("targets: FAIL, %s lacks layers: %s" % (args.route_use, sorted(layers)))
worst = max(layers, key=layers.get)
verdict("channel_overflow", overflow == 0, "%d overflowing gcells in %d channels" % (overflow, need(use, "channels", args.route_use)))
verdict("channel_use", layers[worst] <= CHANNEL_USE_LIMIT,
        "worst layer %s at %.1f%% (at most %.0f%%); %s"
        % (worst, 100 * layers[worst], 100 * CHANNEL_USE_LIMIT,
           ", ".join("%s %.0f%%" % (layer, 100 * layers[layer]) for layer in sorted(layers))))

# Check every SRAM pin
pins = read_figures(args.sram_pins)
total = need(pins, "sram_pins", args.sram_pins)
unrouted = need(pins, "sram_pins_unrouted", args.sram_pins)
marked = need(pins, "sram_pins_violations", args.sram_pins)
verdict("sram_pins", total > 0 and unrouted == 0 and marked == 0,
        "%d pins, %d not reached by their net, %d beside a router violation" % (total, unrouted, marked))

# A listed target that this script does not measure is a stale row
for name in sorted(misses):
    print("targets: FAIL %s: listed in %s, but no such target is measured" % (name, args.misses))
    failures += 1

if failures:
    print("targets: %d failed" % failures)
    sys.exit(1)
print("targets: all passed")
