#!/usr/bin/env python3
"""Fail on negative slack that signoff/pending or the project's listed misses do not list."""

import argparse
import fnmatch
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("figures", help="slack file: setup_ps and hold_ps, or a placement summary with wns_ps")
parser.add_argument("pending", help="the pending list")
parser.add_argument("name", nargs="?", default="baroda_cei", help="sign-off configuration name")
parser.add_argument("--misses", help="listed misses of the routed-layout check: configuration, check, reason")
args = parser.parse_args()

# Read the listed misses of this configuration
# A listed setup or hold miss is printed as LISTED; a listed one that passes fails, so that
# the row is taken out.
misses = {}
if args.misses:
    for line in open(args.misses):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split(None, 2)
        if len(fields) < 3:
            sys.exit("slack: FAIL, unparsed line in %s: %s" % (args.misses, line.strip()))
        if fields[0] == args.name and fields[1] in ("setup", "hold"):
            misses[fields[1]] = fields[2].strip()

figures = {}
for line in open(args.figures):
    fields = line.split()
    if len(fields) != 2:
        sys.exit("slack: FAIL, unparsed line in %s: %s" % (args.figures, line.strip()))
    figures[fields[0]] = float(fields[1])
rows = []
if os.path.exists(args.pending):
    for line in open(args.pending):
        if line.strip() and not line.startswith("#"):
            rows.append(line.split()[0])

# Take the placement summary's worst slack as setup; a placed design has no hold timing
kinds = [("setup", "setup_ps"), ("hold", "hold_ps")]
if "setup_ps" not in figures and "wns_ps" in figures:
    figures["setup_ps"] = figures["wns_ps"]
    kinds = [("setup", "setup_ps")]
    print("slack: placed design, setup only")

status = 0
for kind, key in kinds:
    if key not in figures:
        print("slack: FAIL, %s has no %s" % (args.figures, key))
        status = 1
        continue
    slack = figures[key]
    if slack >= 0 and kind in misses:
        print("slack: FAIL %s %.1f ps passes, but %s lists it as a miss; take the row out"
              % (kind, slack, args.misses))
        status = 1
        continue
    if slack >= 0:
        print("slack: pass %s %.1f ps" % (kind, slack))
        continue
    if kind in misses:
        print("slack: LISTED %s %.1f ps (%s)" % (kind, slack, misses[kind]))
        continue
    listed = [row for row in rows if fnmatch.fnmatch("%s:slack:%s/func/SS" % (args.name, kind), row)
              or fnmatch.fnmatch("%s:slack:%s/func/FF" % (args.name, kind), row)]
    if listed:
        print("slack: %s %.1f ps, listed in pending as %s" % (kind, slack, listed[0]))
    else:
        print("slack: FAIL %s %.1f ps, not listed in pending" % (kind, slack))
        status = 1
sys.exit(status)
