#!/usr/bin/env python3
"""Turn output ports of a flat netlist into plain wires."""

import re
import sys

netlist, top, out = sys.argv[1], sys.argv[2], sys.argv[3]
ports = sys.argv[4:]
text = open(netlist).read()

# Find the top module's header
start = re.search(r"\bmodule\s+%s\s*\(" % re.escape(top), text)
if not start:
    sys.exit("remove ports: no module %s in %s" % (top, netlist))
header_end = text.index(");", start.end())
names = [name.strip() for name in text[start.end():header_end].split(",")]
for port in ports:
    if port not in names:
        sys.exit("remove ports: %s is not a port of %s" % (port, top))
kept = [name for name in names if name not in ports]
text = text[:start.end()] + ",\n    ".join(kept) + text[header_end:]

# Declare each removed port as a wire
for port in ports:
    pattern = re.compile(r"^(\s*)output(\s+\[[^\]]+\])?\s+%s\s*;" % re.escape(port), re.M)
    text, count = pattern.subn(lambda match: "%swire%s %s;" % (match.group(1), match.group(2) or "", port), text, count=1)
    if count != 1:
        sys.exit("remove ports: no output declaration of %s" % port)
    print("remove ports: %s is now a wire" % port)

open(out, "w").write(text)
