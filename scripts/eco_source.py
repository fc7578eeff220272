#!/usr/bin/env python3
"""Point the patched design file at the patched copy."""

import hashlib
import json
import os
import sys

if len(sys.argv) != 3:
    sys.exit("usage: eco_source.py COPY RTL_SUM")
copy = sys.argv[1]
rtl_sum = sys.argv[2]
path = os.path.join(copy, "design.json")
design = json.load(open(path))


# Move a path into the copy where the copy holds that file
def relocate(name):
    if os.path.isfile(os.path.join(copy, name)):
        return os.path.join(copy, name)
    return name


design["files"] = [relocate(name) for name in design["files"]]
design["inc"] = [relocate(name) for name in design.get("inc") or []]
bench = design.get("bench")
if bench:
    bench["files"] = [relocate(name) for name in bench["files"]]
    bench["inc"] = [relocate(name) for name in bench.get("inc") or []]

# Check that every file of the design and bench is there
missing = [name for name in design["files"] + (bench["files"] if bench else []) if not os.path.isfile(name)]
if missing:
    sys.exit("eco source: FAIL, missing %s" % ", ".join(missing))

with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print("eco source: %s lists %d RTL and %d bench files" % (path, len(design["files"]), len(bench["files"]) if bench else 0))

# Sum the RTL that synthesis reads, in the order it reads it
lines = ["%s  %s\n" % (hashlib.sha256(open(name, "rb").read()).hexdigest(), name) for name in design["files"]]
text = "".join(lines)
if not os.path.exists(rtl_sum) or open(rtl_sum).read() != text:
    with open(rtl_sum, "w") as handle:
        handle.write(text)
    print("eco source: RTL content changed")
