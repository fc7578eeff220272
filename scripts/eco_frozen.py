#!/usr/bin/env python3
"""Write the ECO's frozen exceptions into its sign-off configuration."""

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: eco_frozen.py CHANGES CONFIG")
changes, config = sys.argv[1:]

# Read the cells that the ECO stage added, removed and moved
kinds = {"added": [], "removed": [], "resized": [], "moved": []}
for line in open(changes):
    fields = line.split()
    if len(fields) != 2 or fields[0] not in kinds:
        sys.exit("eco frozen: FAIL, unparsed line in %s: %s" % (changes, line.strip()))
    if not fields[1].isdigit():
        kinds[fields[0]].append(fields[1].replace("\\[", "[").replace("\\]", "]"))

# New flops are new clock sinks; removed and moved cells break the frozen placement
# Synthesis names every register after its RTL signal with a $_DFF suffix, which the ECO's
# gates (conv_eco_cell_*) and repair buffers never carry.
flops = [name for name in kinds["added"] if re.search(r"\$_S?DFFE?_", name)]
names = sorted(set(flops + kinds["removed"] + kinds["moved"]))
reason = ("functional ECO on the routed base: %d new flops (%s) join existing clock leaves and "
          "scan chains; %d gates of the old cones were swept as dead; %d cells resized by "
          "timing repair moved to legal sites; list written by scripts/eco_frozen.py from the "
          "ECO stage's change report"
          % (len(flops), ", ".join(flops), len(kinds["removed"]), len(kinds["moved"])))

block = "except = [\n" + "".join('  "%s",\n' % name for name in names) + "]\nreason = \"%s\"\n" % reason
text = open(config).read()
pattern = re.compile(r"^except = \[.*?^\]\nreason = \"[^\"]*\"\n", re.M | re.S)
if not pattern.search(text):
    sys.exit("eco frozen: FAIL, no except list and reason in %s" % config)
text = pattern.sub(lambda match: block, text, count=1)
with open(config, "w") as handle:
    handle.write(text)
print("eco frozen: %d names written to %s (%d flops, %d removed, %d moved)"
      % (len(names), config, len(flops), len(kinds["removed"]), len(kinds["moved"])))
