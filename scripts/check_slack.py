#!/usr/bin/env python3
"""Fail on negative slack that signoff/pending does not list."""

import fnmatch
import os
import sys

figures = {}
for line in open(sys.argv[1]):
    key, value = line.split()
    figures[key] = float(value)
rows = []
if os.path.exists(sys.argv[2]):
    for line in open(sys.argv[2]):
        if line.strip() and not line.startswith("#"):
            rows.append(line.split()[0])

status = 0
for kind, key in (("setup", "setup_ps"), ("hold", "hold_ps")):
    slack = figures[key]
    if slack >= 0:
        print("slack: pass %s %.1f ps" % (kind, slack))
        continue
    listed = [row for row in rows if fnmatch.fnmatch("baroda_cei:slack:%s/func/SS" % kind, row)
              or fnmatch.fnmatch("baroda_cei:slack:%s/func/FF" % kind, row)]
    if listed:
        print("slack: %s %.1f ps, listed in pending as %s" % (kind, slack, listed[0]))
    else:
        print("slack: FAIL %s %.1f ps, not listed in pending" % (kind, slack))
        status = 1
sys.exit(status)
