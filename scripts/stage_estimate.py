#!/usr/bin/env python3
"""Estimate of the flip-flop power that holding each pipeline stage saves"""

import argparse
import csv
import re
import sys

# candidate register groups, flops that load in every cycle today
GROUPS = [
    ("u_fit", "multiplier products", r"u_fit\.g_multiply\[\d\]\.u_multiply\.(high|low)\["),
    ("u_fit", "normalize sums", r"u_fit\.u_normalize\.sum_(re|im)\["),
    ("u_fit", "normalize determinant", r"u_fit\.u_normalize\.(det_re|det_im|shift)\["),
    ("u_fit", "cordic input", r"u_fit\.u_cordic\.(shifted_re\[|shifted_im\[|shifted_negative\$)"),
    ("u_fit", "cordic stages", r"u_fit\.u_cordic\.(stage_state|stage_turn)\["),
    ("u_fit", "cordic tail", r"u_fit\.u_cordic\.(tail_x_raw\[|tail_y_raw\[|tail_flip\$)"),
    ("u_fit", "residual angle", r"u_fit\.u_residual\.theta\["),
    ("u_fit", "correction", r"u_fit\.u_correct\.(digit|pair_c\d\d)\["),
    ("u_lane", "one cycle of a bin",
     r"u_lane_\d\.(bin_1|here_select_1|next_select_1|fraction_1|here_2|step_2|fraction_2)\["),
    ("u_lane", "both cycles of a bin", r"u_lane_\d\.(?!issued_q|bin_1\[|here_select_1|next_select_1|fraction_1"
     r"|here_2|step_2|fraction_2)"),
]


def read_activity(path):
    activity = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            registers = int(row["registers"])
            valid = int(row["valid_open"]) / registers
            activity[(row["unit"], row["stage"])] = (valid, int(row["open"]), int(row["counted"]))
    missing = [name for unit, name, _ in GROUPS if (unit, name) not in activity]
    if missing:
        sys.exit(f"stage estimate: no activity line for {', '.join(missing)}")
    return activity


def read_flops(path):
    flops = {group: [0, 0.0] for group in GROUPS}
    rows = 0
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            sys.exit(f"stage estimate: {path} is not a per-instance power file")
        total_column = header.index("total_w")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            rows += 1
            if not fields[0].endswith("$_DFF_P_"):
                continue
            for group in GROUPS:
                if re.match(group[2], fields[0]):
                    flops[group][0] += 1
                    flops[group][1] += float(fields[total_column]) * 1e3
                    break
    if rows == 0:
        sys.exit(f"stage estimate: {path} has no rows")
    return flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("activity", help="stage_activity.tsv of the workload run")
    parser.add_argument("instances", nargs="+", help="per-instance power files, one for each grade")
    arguments = parser.parse_args()

    activity = read_activity(arguments.activity)
    grades = [read_flops(path) for path in arguments.instances]
    print("group\tflops\tvalid_share_of_open\t" + "\t".join(
        f"power_mw_{index}\tsaving_mw_{index}" for index in range(len(grades))))
    totals = [[0.0, 0.0] for _ in grades]
    for group in GROUPS:
        unit, name, _ = group
        valid, open_cycles, _ = activity[(unit, name)]
        share = valid / open_cycles
        cells = grades[0][group][0]
        if cells == 0:
            sys.exit(f"stage estimate: no flip-flop matches {unit} {name}")
        columns = []
        for index, flops in enumerate(grades):
            power = flops[group][1]
            saving = power * (1.0 - share)
            totals[index][0] += power
            totals[index][1] += saving
            columns += [f"{power:.3f}", f"{saving:.3f}"]
        print(f"{unit} {name}\t{cells}\t{share:.3f}\t" + "\t".join(columns))
    print("total\t\t\t" + "\t".join(f"{power:.3f}\t{saving:.3f}" for power, saving in totals))


if __name__ == "__main__":
    main()
