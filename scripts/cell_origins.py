#!/usr/bin/env python3
"""Cell counts by origin, from the synthesized netlist and the layout's DEF files."""

import argparse
import re
import sys

KINDS = [
    ("spares", lambda name, master: name.startswith("spare_")),
    ("tie cells", lambda name, master: master.startswith("TIE")),
    ("port buffers", lambda name, master: re.fullmatch(r"(input|output)\d+", name) is not None),
    ("clock tree", lambda name, master: re.match(r"(clkbuf|clkload|clknet|aclk_match)", name) is not None),
    ("hold repair", lambda name, master: name.startswith("hold")),
    ("setup repair", lambda name, master: re.match(r"(rebuffer|split|remap|clone)", name) is not None
     or re.fullmatch(r"_\d+__\d+", name) is not None),
    ("slew and load repair", lambda name, master: re.match(r"(load_slew|max_cap|max_length|wire|fanout)\d", name) is not None),
    ("synthesized", lambda name, master: True),
]
PHYSICAL = re.compile(r"(FILLER|TAPCELL|DECAP)")


def kind_of(name, master):
    for kind, test in KINDS:
        if test(name, master):
            return kind
    return "synthesized"


def netlist_cells(path):
    cells = 0
    pattern = re.compile(r"^\s+(\S+_ASAP7_75t_\S+|fakeram\S*)\s+\S+\s*\($")
    with open(path) as netlist:
        for line in netlist:
            if pattern.match(line):
                cells += 1
    return cells


def def_kinds(path):
    counts = {kind: 0 for kind, _ in KINDS}
    physical = 0
    inside = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside and line.lstrip().startswith("- "):
                fields = line.split()
                name = fields[1].replace("\\", "")
                master = fields[2]
                if PHYSICAL.match(master) or name.startswith("PHY_EDGE"):
                    physical += 1
                    continue
                counts[kind_of(name, master)] += 1
    if not inside:
        sys.exit(f"cell origins: no COMPONENTS section in {path}")
    return counts, physical


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("layouts", nargs="+", help="stage=DEF pairs, in flow order")
    args = parser.parse_args()

    synthesized = netlist_cells(args.netlist)
    if synthesized == 0:
        sys.exit(f"cell origins: no cells read from {args.netlist}")
    print(f"cell origins: {synthesized} cells in the synthesized netlist")

    stages = []
    for pair in args.layouts:
        stage, _, path = pair.partition("=")
        counts, physical = def_kinds(path)
        stages.append((stage, counts, physical))
        print(f"cell origins: read {path} for {stage}, {sum(counts.values())} cells, {physical} fill, tap and end cells")

    header = ["kind"] + [stage for stage, _, _ in stages]
    rows = []
    for kind, _ in KINDS:
        rows.append([kind] + [str(counts[kind]) for _, counts, _ in stages])
    rows.append(["synthesized cells removed"] + [str(synthesized - counts["synthesized"] - counts["tie cells"]) for _, counts, _ in stages])
    rows.append(["placed cells"] + [str(sum(counts.values())) for _, counts, _ in stages])
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)))
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)))
    print(rule)


if __name__ == "__main__":
    main()
