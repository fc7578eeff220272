#!/usr/bin/env python3
"""List the spare cells of a routed DEF: type, cluster, place, clock and use."""

import re
import sys


def read_def(path):
    spares = {}
    pins = {}
    units = None
    section = None
    net = None
    with open(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END "):
                section = None
            elif section == "components" and line.lstrip().startswith("- spare_"):
                fields = line.split()
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if not place:
                    sys.exit(f"spare list: no place for {fields[1]}")
                spares[fields[1]] = (fields[2], int(place.group(1)), int(place.group(2)))
            elif section == "nets":
                stripped = line.strip()
                if stripped.startswith("- "):
                    net = stripped.split()[1]
                if net is None:
                    continue
                for instance, pin in re.findall(r"\( (\S+) (\S+) \)", line.split("+")[0] if "+" in line else line):
                    if instance.startswith("spare_"):
                        pins[(instance, pin)] = net
                if "+" in line or stripped.endswith(";"):
                    net = None
    if units is None or not spares:
        sys.exit(f"spare list: no units or no spare cells in {path}")
    return units, spares, pins


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: spare_list.py ROUTED_DEF")
    units, spares, pins = read_def(sys.argv[1])
    print("# instance  type  cluster  x_um  y_um  clock  clock_net  state")
    used = 0
    for name in sorted(spares):
        master, x, y = spares[name]
        cluster = name.split("_")[1]
        clock = "-"
        clock_net = "-"
        if "_flop_" in name:
            clock = "aclk" if "_flop_aclk" in name else "clk"
            clock_net = pins.get((name, "CLK"), "unconnected")
        inputs = [net for (instance, pin), net in pins.items()
                  if instance == name and pin not in ("CLK", "SE", "SI", "QN", "Y", "H", "L")]
        if master.startswith("TIE"):
            output = pins.get((name, "H" if master.startswith("TIEHI") else "L"), "")
            state = "tie" if re.fullmatch(r"spare_\d+_low", output) or output == "" else "used"
        else:
            state = "free" if all(re.fullmatch(r"spare_\d+_low", net) for net in inputs) else "used"
        used += state == "used"
        print(f"{name}  {master}  {cluster}  {x / units:.3f}  {y / units:.3f}  {clock}  {clock_net}  {state}")
    print(f"# {len(spares)} spare cells, {used} used")


if __name__ == "__main__":
    main()
