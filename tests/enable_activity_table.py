#!/usr/bin/env python3
"""Enable activity table from a monitored workload run."""

import argparse
import re
import sys

PREFIX = "enable activity\t"
CENSUS = re.compile(r"^enable activity counters bound: (\d+), expected (\d+)$")
COLUMNS = ["unit", "group", "bits", "clock", "enable", "high", "counted", "share", "gate", "gate_open",
           "gate_share", "open_idle", "open_idle_share", "high_gate_closed", "missed", "unknown"]
COUNTS = ["bits", "high", "counted", "gate_open", "open_idle", "high_gate_closed", "missed", "unknown"]


def read_log(path):
    """Return the groups of a run log, or raise ValueError on a line that does not parse."""
    groups = []
    census = None
    with open(path) as log:
        for number, line in enumerate(log, 1):
            line = line.rstrip("\n")
            match = CENSUS.match(line)
            if match:
                census = (int(match.group(1)), int(match.group(2)))
                continue
            if not line.startswith(PREFIX):
                continue
            fields = line[len(PREFIX):].split("\t")
            if len(fields) != 14:
                raise ValueError(f"{path}:{number}: {len(fields)} fields, expected 14")
            unit, group, bits, clock, enable, high, counted, share, gate, gate_open, gate_share, \
                high_closed, missed, unknown = fields
            try:
                row = {
                    "unit": unit, "group": group, "bits": int(bits), "clock": clock,
                    "enable": " ".join(enable.split()), "high": int(high), "counted": int(counted),
                    "gate": gate, "gate_open": int(gate_open), "high_gate_closed": int(high_closed),
                    "missed": int(missed), "unknown": int(unknown),
                }
                printed = (float(share), float(gate_share))
            except ValueError:
                raise ValueError(f"{path}:{number}: a count does not parse") from None
            if not 0 <= row["high"] <= row["counted"] or not 0 <= row["gate_open"] <= row["counted"]:
                raise ValueError(f"{path}:{number}: a count exceeds the cycles counted")
            row["open_idle"] = row["gate_open"] - (row["high"] - row["high_gate_closed"])
            counted = max(row["counted"], 1)
            row["share"] = row["high"] / counted
            row["gate_share"] = row["gate_open"] / counted
            row["open_idle_share"] = row["open_idle"] / counted
            if abs(row["share"] - printed[0]) > 1e-6 or abs(row["gate_share"] - printed[1]) > 1e-6:
                raise ValueError(f"{path}:{number}: the printed shares differ from the counts")
            groups.append(row)
    if census is None:
        raise ValueError(f"{path}: no census line")
    if census[0] != census[1] or len(groups) != census[1]:
        raise ValueError(f"{path}: {len(groups)} group lines and {census[0]} counters bound, expected {census[1]}")
    names = [(row["unit"], row["group"]) for row in groups]
    if len(set(names)) != len(names):
        raise ValueError(f"{path}: a group is printed twice")
    return groups


def write_table(groups, path):
    with open(path, "w") as table:
        table.write("\t".join(COLUMNS) + "\n")
        for row in groups:
            cells = []
            for column in COLUMNS:
                value = row[column]
                cells.append(f"{value:.6f}" if isinstance(value, float) else str(value))
            table.write("\t".join(cells) + "\n")


def read_table(path):
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise ValueError(f"{path}: unexpected header")
        rows = {}
        for line in table:
            row = dict(zip(COLUMNS, line.rstrip("\n").split("\t")))
            rows[(row["unit"], row["group"])] = row
        return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    table = commands.add_parser("table", help="write the table of a run log")
    table.add_argument("log")
    table.add_argument("tsv")
    compare = commands.add_parser("compare", help="compare the tables of two runs")
    compare.add_argument("first")
    compare.add_argument("second")
    arguments = parser.parse_args()

    try:
        if arguments.command == "table":
            groups = read_log(arguments.log)
            write_table(groups, arguments.tsv)
            failing = [row for row in groups if row["counted"] == 0 or row["missed"] or row["unknown"]]
            print(f"enable activity: {len(groups)} groups, {sum(row['bits'] for row in groups)} bits, "
                  f"{len(failing)} failing, table in {arguments.tsv}")
            for row in failing:
                print(f"enable activity: {row['unit']}.{row['group']} counted {row['counted']}, "
                      f"missed {row['missed']}, unknown {row['unknown']}")
            return 1 if failing else 0

        first = read_table(arguments.first)
        second = read_table(arguments.second)
        differences = 0
        for key in sorted(set(first) | set(second)):
            if key not in first or key not in second:
                print(f"enable activity: {'.'.join(key)} is in one table only")
                differences += 1
                continue
            for column in ["enable"] + COUNTS:
                if first[key][column] != second[key][column]:
                    print(f"enable activity: {'.'.join(key)} {column} {first[key][column]} "
                          f"against {second[key][column]}")
                    differences += 1
        print(f"enable activity: {len(first)} groups compared, {differences} differences")
        return 1 if differences else 0
    except (OSError, ValueError) as error:
        print(f"enable activity: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
