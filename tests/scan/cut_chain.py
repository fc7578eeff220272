#!/usr/bin/env python3
"""Cut one scan chain of a netlist by tying its fifth flop's scan input low."""

import re
import sys

netlist, chains, index, out = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]
first = None
for line in open(chains):
    fields = line.split()
    if fields[0] == "chain" and int(fields[1]) == index:
        first = fields[fields.index("first") + 1]
if first is None:
    sys.exit("cut chain: no chain %d in %s" % (index, chains))

# Find the net that the chain's first flop drives, and the flop it feeds
text = open(netlist).read()
name = re.escape(first.replace("\\", ""))
cell = re.search(r"\\%s\s+\((.*?)\);" % name, text, re.S)
if not cell:
    sys.exit("cut chain: no instance %s" % first)
output = re.search(r"\.QN\(([^)]+)\)", cell.group(1)).group(1)
loads = list(re.finditer(r"\.SI\(%s\)" % re.escape(output), text))
if len(loads) != 1:
    sys.exit("cut chain: %s feeds %d scan inputs" % (output, len(loads)))
load = loads[0]
text = text[:load.start()] + ".SI(1'b0)" + text[load.end():]
open(out, "w").write(text)
print("cut chain: chain %d cut after %s" % (index, first))
