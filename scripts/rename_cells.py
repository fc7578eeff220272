#!/usr/bin/env python3
"""Rename cell instances of a flat netlist from a list of 'old new' lines."""

import re
import sys

netlist, renames, out = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(netlist).read()
count = 0
for line in open(renames):
    if not line.strip() or line.startswith("#"):
        continue
    old, new = line.split()
    escaped = "\\" + new + " " if re.search(r"[^A-Za-z0-9_]", new) else new
    text, found = re.subn(r"(?<![\w\\$])%s(?=\s*\()" % re.escape(old), lambda match: escaped, text)
    if found != 1:
        sys.exit("rename cells: %s found %d times in %s" % (old, found, netlist))
    print("rename cells: %s is now %s" % (old, new))
    count += 1
if count == 0:
    sys.exit("rename cells: no rename read from %s" % renames)
open(out, "w").write(text)
