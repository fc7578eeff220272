#!/usr/bin/env python3
"""Standard-cell power of a sign-off run by kind and by unit."""

import argparse
import json
import math
import os
import re
import sys

# Sign-off sums the same rows, so its figures agree to about 1e-13 mW; 1 nW is far below
# the power of any cell that switches.
TOLERANCE_MW = 1e-6
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FIGURES = ["power_mw", "macro_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"]

# Kinds and their columns in the unit table
KINDS = [
    ("tree", "tree buffers", "tree"),
    ("match", "aclk match buffers", "tree"),
    ("rtl_gate", "clock gates, RTL", "gates"),
    ("synth_gate", "clock gates, synthesis", "gates"),
    ("flop", "flip-flops, functional", "flops"),
    ("spare_flop", "flip-flops, spare", "spares"),
    ("logic", "logic", "logic"),
    ("port", "port buffers", "ports"),
    ("setup", "setup repair", "setup"),
    ("hold", "hold repair", "hold"),
    ("slew", "slew and load repair", "slew"),
    ("spare", "spares, other cells", "spares"),
    ("tie", "tie cells", "ties"),
]
LABELS = {key: label for key, label, _ in KINDS}
COLUMN = {key: column for key, _, column in KINDS}
COLUMNS = ["flops", "gates", "tree", "logic", "ports", "setup", "hold", "slew", "spares", "ties"]

# Units in data-flow order, by the first part of a name
UNITS = [
    ("u_ingest", r"u_ingest"),
    ("banks", r"u_(raw|smoothed)_bank_\d+"),
    ("u_smoother", r"u_smoother"),
    ("u_fit", r"u_fit"),
    ("u_lane_0", r"u_lane_0"),
    ("u_coef", r"u_coef"),
    ("u_east", r"u_east"),
    ("u_seq", r"u_seq"),
    ("u_axi", r"u_axi"),
    ("reset syncs", r"u_(core|axi)_reset_sync"),
]
UNIT_NAMES = [unit for unit, _ in UNITS] + ["top"]

# Cells that the layout adds, with the stages that make them
# Each stage numbers its new cells afresh, filling gaps, so a prefix made at several stages
# cannot be split by stage from the final netlist alone.
PREFIXES = [
    ("clkbuf_*", r"clkbuf_", "tree", "clock_tree_synthesis, tree stage"),
    ("clkload*", r"clkload", "tree", "clock_tree_synthesis dummy loads, tree stage"),
    ("aclk_match_*", r"aclk_match_", "match", "insert_buffer on aclk at the tree stage, made SLVT or removed at the clock ECO stage"),
    ("input*, output*", r"(input|output)\d", "port", "buffer_ports, placement stage"),
    ("load_slew*", r"load_slew\d", "slew", "repair_design, placement stage"),
    ("wire*, max_cap*, max_length*, fanout*", r"(wire|max_cap|max_length|fanout)\d", "slew", "repair_design, placement stage"),
    ("rebuffer*", r"rebuffer\d", "setup", "repair_timing -setup at the placement, tree and route stages"),
    ("remap*", r"remap\d", "setup", "repair_timing -setup at the placement, tree and route stages"),
    ("split*, clone*, gate*, _N__N", r"((split|clone|gate)\d|_\d+__\d+$)", "setup", "repair_timing -setup at the placement, tree and route stages"),
    ("hold*", r"hold\d", "hold", "repair_timing -hold, and the hold pass inside repair_timing -setup, at the tree and route stages"),
    ("TIEHI*, TIELO*", r"", "tie", "synthesis, and copies for ties with many loads at the placement stage"),
]

FLOP_MASTER = re.compile(r"(SDF|DFF|ASYNC_DFF)")
REGISTER_NAME = re.compile(r".*\$_[A-Z]*DFF[A-Z]*_[A-Z0-9]+_")
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
CLOCK_PINS = {"CLK", "clk"}


def fail(message):
    print(f"power breakdown: FAIL: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def say(message):
    print(f"power breakdown: {message}", flush=True)


def kind_rules(name, master):
    physical = re.match(r"(FILLER|TAPCELL|DECAP)", master) is not None
    macro = master.startswith("fakeram")
    flop = FLOP_MASTER.match(master) is not None
    gate = master.startswith("ICG")
    tie = master.startswith("TIE")
    combinational = not (physical or macro or flop or gate or tie)
    spare = name.startswith("spare_")
    return [
        ("fill", physical),
        ("macro", macro),
        ("spare_flop", flop and re.fullmatch(r"spare_\d+_flop_\w+", name) is not None),
        ("flop", flop and not spare and REGISTER_NAME.fullmatch(name) is not None),
        ("spare", not flop and not physical and not macro and re.fullmatch(r"spare_\d+_\w+", name) is not None),
        ("rtl_gate", gate and re.fullmatch(r"u_\S+\.(u_gate|u_clock_gate)\.u_icg", name) is not None),
        ("synth_gate", gate and re.fullmatch(r"(\S+\.)?clockgate\$_\d+", name) is not None),
        ("tie", tie and not spare),
        ("tree", combinational and re.match(r"(clkbuf_|clkload)", name) is not None),
        ("match", combinational and re.fullmatch(r"aclk_match_\d+", name) is not None),
        ("port", combinational and re.fullmatch(r"(input|output)\d+", name) is not None),
        ("setup", combinational and re.fullmatch(r"(rebuffer|split|remap|clone|gate)\d+|_\d+__\d+", name) is not None),
        ("hold", combinational and re.fullmatch(r"hold\d+", name) is not None),
        ("slew", combinational and re.fullmatch(r"(load_slew|wire|max_cap|max_length|fanout)\d+", name) is not None),
        ("logic", combinational and re.fullmatch(r"_\d+_|u_\w+\.\S+", name) is not None),
    ]


def classify(name, master):
    kinds = [kind for kind, test in kind_rules(name, master) if test]
    if len(kinds) != 1:
        return None, kinds
    return kinds[0], kinds


def name_unit(name):
    head = name.split(".")[0]
    if head == name:
        return None
    for unit, pattern in UNITS:
        if re.fullmatch(pattern, head):
            return unit
    fail(f"{name} is in {head}, which is no known unit")


# Read sign-off's figures
def read_figures(run):
    path = os.path.join(run, "report.json")
    if not os.path.isfile(path):
        fail(f"no {path}")
    say(f"reading {path}")
    try:
        with open(path) as report:
            figures = json.load(report).get("figures")
    except (json.JSONDecodeError, AttributeError) as error:
        fail(f"{path} is not a sign-off report: {error}")
    if not isinstance(figures, dict):
        fail(f"{path} has no figures")
    for key in FIGURES:
        value = figures.get(key)
        if not isinstance(value, (int, float)) or not math.isfinite(value):
            fail(f"{path} has no figure {key}")
    return figures


# Read the power of every instance
def read_instances(run):
    path = os.path.join(run, "power", "instances.tsv")
    if not os.path.isfile(path):
        fail(f"no {path}")
    say(f"reading {path}")
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != HEADER:
            fail(f"{path} line 1: header {' '.join(header)}, expected {' '.join(HEADER)}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                fail(f"{path} line {number}: {len(fields)} columns, expected {len(HEADER)}: {line.strip()}")
            name, master = fields[0], fields[1]
            if not name or not master:
                fail(f"{path} line {number}: empty instance or cell: {line.strip()}")
            try:
                values = [float(text) for text in fields[2:]]
            except ValueError:
                fail(f"{path} line {number}: value that is not a number: {line.strip()}")
            if not all(math.isfinite(value) for value in values):
                fail(f"{path} line {number}: value that is not finite: {line.strip()}")
            internal, switching, leakage, total = values

            # A row's parts add up to its total to about 1e-7 of it
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
                fail(f"{path} line {number}: total is not internal + switching + leakage: {line.strip()}")
            if name in rows:
                fail(f"{path} line {number}: {name} listed twice")
            rows[name] = (master, values)
    if not rows:
        fail(f"{path} has no instances")
    say(f"{len(rows)} instances read")
    return rows


# Split a pin's connection into net names
def connection_nets(text):
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        items = split_items(text[1:-1])
    else:
        items = [text]
    nets = []
    for item in items:
        item = item.strip()
        if not item or re.fullmatch(r"\d*'[bhdBHD][0-9a-fA-FxzXZ_]+", item):
            continue
        if item.startswith("\\"):
            item = item[1:]
        elif not re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", item):
            return None
        nets.append(item)
    return nets


def split_items(text):
    items = []
    start = 0
    index = 0
    while index < len(text):
        if text[index] == "\\":
            while index < len(text) and not text[index].isspace():
                index += 1
        elif text[index] == ",":
            items.append(text[start:index])
            start = index + 1
        index += 1
    items.append(text[start:])
    return items


# Read the pins of an instance, escaped names kept whole
def instance_pins(body):
    pins = []
    index = 0
    while True:
        while index < len(body) and (body[index].isspace() or body[index] == ","):
            index += 1
        if index == len(body):
            return pins
        match = re.compile(r"\.(\w+)\s*\(").match(body, index)
        if not match:
            return None
        index = match.end()
        start = index
        depth = 0
        while index < len(body):
            character = body[index]
            if character == "\\":
                while index < len(body) and not body[index].isspace():
                    index += 1
                continue
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
            elif character == ")" and depth == 0:
                break
            index += 1
        if index == len(body):
            return None
        nets = connection_nets(body[start:index])
        if nets is None:
            return None
        pins.append((match.group(1), nets))
        index += 1


# Read the run's netlist: cells with their pins, and the input ports
def read_netlist(run):
    path = os.path.join(run, "layout", "final.v")
    if not os.path.isfile(path):
        fail(f"no {path}")
    say(f"reading {path}")
    with open(path) as netlist:
        text = netlist.read()
    cells = {}
    inputs = set()
    statement_pattern = re.compile(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*", re.DOTALL)
    statements = text.split(";")
    if not statements[-1].strip().startswith("endmodule"):
        fail(f"{path} does not end with endmodule")
    for statement in statements[:-1]:
        stripped = statement.strip()
        word = stripped.split(None, 1)[0] if stripped else ""
        if word in ("module", "wire", "output", "inout"):
            continue
        if word == "input":
            declaration = re.fullmatch(r"input\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[A-Za-z_][\w$]*)", stripped)
            if not declaration:
                fail(f"{path}: unparsed port: {stripped[:120]}")
            name = declaration.group(3).lstrip("\\")
            if declaration.group(1) is None:
                inputs.add(name)
            else:
                high, low = int(declaration.group(1)), int(declaration.group(2))
                for bit in range(min(high, low), max(high, low) + 1):
                    inputs.add(f"{name}[{bit}]")
            continue
        match = statement_pattern.fullmatch(statement)
        if not match:
            fail(f"{path}: unparsed statement: {stripped[:120]}")
        master, name, body = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        pins = instance_pins(body)
        if pins is None:
            fail(f"{path}: unparsed pins of {name}: {body.strip()[:120]}")
        if name in cells:
            fail(f"{path}: {name} placed twice")
        cells[name] = (master, pins)
    if not cells:
        fail(f"{path} has no cells")
    say(f"{len(cells)} cells and {len(inputs)} input port bits read")
    return cells, inputs


def is_output(pin):
    return pin in OUTPUT_PINS or pin.startswith("rd_out")


# Give every standard cell and macro a unit
# A named instance (register, clock gate, macro, tie after a register) keeps the unit of its
# name. A tree buffer or an inferred clock gate takes the unit of the registers that it
# clocks when they all belong to one, and top otherwise. Any other cell takes the unit of
# the nearest register, clock gate or macro that it feeds through data pins (clock pins are
# not followed), and failing that the unit of the nearest one that drives it. Spares, and
# cells that reach no register either way, stay in top.
def assign_units(kinds, cells, inputs):
    drivers = {}
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, nets in pins:
            for net in nets:
                if is_output(pin):
                    drivers.setdefault(net, []).append(name)
                else:
                    loads.setdefault(net, []).append((name, pin))
    undriven = sorted(net for net in loads if net not in drivers and net not in inputs)
    doubled = sorted(net for net, names in drivers.items() if len(names) + (net in inputs) > 1)
    if undriven:
        fail(f"{len(undriven)} nets with loads have no driver, such as {', '.join(undriven[:3])}")
    if doubled:
        fail(f"{len(doubled)} nets have more than one driver, such as {', '.join(doubled[:3])}")

    units = {}
    method = {}
    for name, kind in kinds.items():
        if kind == "fill":
            continue
        if kind in ("spare", "spare_flop"):
            units[name] = "top"
            method[name] = "spare, top"
            continue
        unit = name_unit(name)
        if unit is None and kind in ("flop", "rtl_gate", "macro"):
            unit = "top"
        if unit is not None:
            units[name] = unit
            method[name] = "name"

    # Follow each clock net down to its registers
    clock_kinds = {"tree", "match", "synth_gate"}
    sinks = {}

    def sink_units(name):
        if name in sinks:
            return sinks[name]
        sinks[name] = set()
        found = set()
        for pin, nets in cells[name][1]:
            if not is_output(pin):
                continue
            for net in nets:
                for load, _ in loads.get(net, []):
                    if kinds[load] in clock_kinds and method.get(load) != "name":
                        found |= sink_units(load)
                    elif method.get(load) == "name":
                        found.add(units[load])
        sinks[name] = found
        return found

    for name in sorted(cells):
        if kinds[name] in clock_kinds and name not in units:
            found = sink_units(name)
            if len(found) == 1:
                units[name] = found.pop()
                method[name] = "clock sinks"
            else:
                units[name] = "top"
                method[name] = "clock sinks in several units, top" if found else "clocks no unit register, top"

    # Trace data pins back from the named instances, then forward from them
    data_side = {name for name in cells if name not in units}
    frontier = sorted(name for name in units if method[name] == "name")
    while frontier:
        following = []
        for name in frontier:
            for pin, nets in cells[name][1]:
                if is_output(pin) or pin in CLOCK_PINS:
                    continue
                for net in nets:
                    for driver in drivers.get(net, []):
                        if driver in data_side and driver not in units:
                            units[driver] = units[name]
                            method[driver] = "registers fed"
                            following.append(driver)
        frontier = following
    frontier = sorted(name for name in units if kinds[name] not in clock_kinds and not method[name].endswith("top"))
    while frontier:
        following = []
        for name in frontier:
            for pin, nets in cells[name][1]:
                if not is_output(pin):
                    continue
                for net in nets:
                    for load, _ in loads.get(net, []):
                        if load in data_side and load not in units:
                            units[load] = units[name]
                            method[load] = "registers driving"
                            following.append(load)
        frontier = following
    for name in data_side:
        if name not in units:
            units[name] = "top"
            method[name] = "no register reached, top"
    return units, method


def table(rows, aligns):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    lines = []
    for row in rows:
        cells = [text.ljust(width) if align == "l" else text.rjust(width) for text, width, align in zip(row, widths, aligns)]
        lines.append("  ".join(cells).rstrip())
    rule = "  ".join("-" * width for width in widths)
    return [lines[0], rule] + lines[1:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off run folder (the --out folder of signoff run)")
    parser.add_argument("--out", required=True, help="TSV file for the tables")
    args = parser.parse_args()
    run = args.run.rstrip("/")
    if not os.path.isdir(run):
        fail(f"no run folder {run}")

    figures = read_figures(run)
    rows = read_instances(run)

    # Sort every instance into exactly one kind
    kinds = {}
    for name, (master, _) in rows.items():
        kind, matched = classify(name, master)
        if kind is None:
            reason = "no kind" if not matched else f"several kinds ({', '.join(matched)})"
            fail(f"{name} ({master}) has {reason}")
        kinds[name] = kind
    say("every instance sorted into one kind")

    # Check the sums against sign-off's figures
    # The adder is derived from the rows, so the macro check is the standard-cell check
    # rearranged and holds whenever that one and the fill check do.
    def summed(test, column):
        return 1e3 * sum(values[column] for name, (_, values) in rows.items() if test(kinds[name]))

    everything = summed(lambda kind: True, 3)
    standard = summed(lambda kind: kind not in ("macro", "fill"), 3)
    macros = summed(lambda kind: kind == "macro", 3)
    fill = summed(lambda kind: kind == "fill", 3)
    adder = figures["power_mw"] - everything
    standard_signoff = figures["power_mw"] - figures["macro_power_mw"]
    checks = [
        ("standard cells", standard, standard_signoff, "power_mw - macro_power_mw"),
        ("macros", macros, figures["macro_power_mw"] - adder, "macro_power_mw - adder"),
        ("fill, tap and end cells", fill, 0.0, "zero"),
        ("internal, all rows", summed(lambda kind: True, 0), figures["internal_power_mw"], "internal_power_mw"),
        ("switching, all rows", summed(lambda kind: True, 1), figures["switching_power_mw"], "switching_power_mw"),
        ("leakage, all rows", summed(lambda kind: True, 2), figures["leakage_power_mw"], "leakage_power_mw"),
    ]
    say(f"macro adder {adder:.6f} mW (power_mw {figures['power_mw']:.6f} less the sum of all rows {everything:.6f})")
    if adder < -TOLERANCE_MW:
        fail(f"the rows add up to {everything:.6f} mW, more than sign-off's power_mw {figures['power_mw']:.6f}")
    failed = False
    for label, ours, theirs, source in checks:
        difference = ours - theirs
        state = "ok" if abs(difference) <= TOLERANCE_MW else "MISMATCH"
        say(f"sum check, {label}: {ours:.6f} mW against {source} {theirs:.6f} mW, difference {difference:.2e} mW, {state}")
        failed = failed or state != "ok"
    if failed:
        fail(f"instances.tsv does not add up to sign-off's figures within {TOLERANCE_MW:g} mW")

    # Match the power rows with the netlist's cells
    cells, inputs = read_netlist(run)
    listed = {name for name, kind in kinds.items() if kind != "fill"}
    missing = sorted(set(cells) - listed)
    extra = sorted(listed - set(cells))
    if missing:
        fail(f"{len(missing)} netlist cells have no power row, such as {', '.join(missing[:3])}")
    if extra:
        fail(f"{len(extra)} power rows have no netlist cell, such as {', '.join(extra[:3])}")
    for name in cells:
        if cells[name][0] != rows[name][0]:
            fail(f"{name} is {cells[name][0]} in the netlist and {rows[name][0]} in instances.tsv")
    say("every netlist cell has exactly one power row")
    units, method = assign_units(kinds, cells, inputs)
    methods = {}
    for name in units:
        methods[method[name]] = methods.get(method[name], 0) + 1
    say("unit assigned by " + ", ".join(f"{label} {count}" for label, count in sorted(methods.items(), key=lambda item: -item[1])))

    # Sum the power of each kind
    kind_sums = {key: [0, 0.0, 0.0, 0.0, 0.0] for key in list(LABELS) + ["macro", "fill"]}
    for name, (_, values) in rows.items():
        sums = kind_sums[kinds[name]]
        sums[0] += 1
        for column in range(4):
            sums[column + 1] += 1e3 * values[column]
    standard_sums = [sum(kind_sums[key][column] for key in LABELS) for column in range(5)]

    def share(value):
        return f"{100 * value / standard:.1f}"

    kind_rows = [["kind", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "share %"]]
    for key, label, _ in KINDS:
        sums = kind_sums[key]
        kind_rows.append([label, str(sums[0])] + [f"{value:.3f}" for value in sums[1:]] + [share(sums[4])])
    kind_rows.append(["standard cells", str(standard_sums[0])] + [f"{value:.3f}" for value in standard_sums[1:]] + ["100.0"])
    sums = kind_sums["macro"]
    kind_rows.append(["macros, apart", str(sums[0])] + [f"{value:.3f}" for value in sums[1:]] + ["-"])
    kind_rows.append(["fill, tap and end cells", str(kind_sums["fill"][0]), "-", "-", "-", f"{kind_sums['fill'][4]:.3f}", "-"])

    # Sum the power of each unit by kind column
    unit_sums = {unit: {column: 0.0 for column in COLUMNS} for unit in UNIT_NAMES}
    unit_cells = {unit: 0 for unit in UNIT_NAMES}
    for name, (_, values) in rows.items():
        kind = kinds[name]
        if kind in ("macro", "fill"):
            continue
        unit_sums[units[name]][COLUMN[kind]] += 1e3 * values[3]
        unit_cells[units[name]] += 1
    unit_rows = [["unit", "cells"] + [f"{column} mW" for column in COLUMNS] + ["total mW", "share %"]]
    column_totals = {column: 0.0 for column in COLUMNS}
    for unit in UNIT_NAMES:
        total = sum(unit_sums[unit].values())
        for column in COLUMNS:
            column_totals[column] += unit_sums[unit][column]
        unit_rows.append([unit, str(unit_cells[unit])] + [f"{unit_sums[unit][column]:.3f}" for column in COLUMNS]
                         + [f"{total:.3f}", share(total)])
    unit_rows.append(["standard cells", str(sum(unit_cells.values()))] + [f"{column_totals[column]:.3f}" for column in COLUMNS]
                     + [f"{sum(column_totals.values()):.3f}", "100.0"])

    # Sum the cells that the layout adds by prefix
    prefix_rows = [["prefix", "kind", "cells", "total mW", "made by"]]
    for label, pattern, kind, stages in PREFIXES:
        count = 0
        power = 0.0
        for name, (_, values) in rows.items():
            if kinds[name] == kind and re.match(pattern, name):
                count += 1
                power += 1e3 * values[3]
        prefix_rows.append([label, LABELS[kind], str(count), f"{power:.3f}", stages])

    # Print and write the tables
    print()
    print(f"Standard-cell power of {run}")
    print(f"power_mw {figures['power_mw']:.3f}, macro_power_mw {figures['macro_power_mw']:.3f}, "
          f"standard cells {standard_signoff:.3f} mW, macro adder {adder:.3f} mW, sums checked to {TOLERANCE_MW:g} mW")
    print()
    for line in table(kind_rows, "lrrrrrr"):
        print(line)
    print()
    for line in table(unit_rows, "l" + "r" * (len(unit_rows[0]) - 1)):
        print(line)
    print()
    for line in table(prefix_rows, "llrrl"):
        print(line)
    print()

    # Set the kinds beside sign-off's own groups
    # These figures are printed for reference only and are not checked.
    groups = [
        ("clock_power_mw", ("tree", "match", "rtl_gate", "synth_gate"), "tree, match buffers and clock gates"),
        ("sequential_power_mw", ("flop", "spare_flop"), "flip-flops"),
        ("combinational_power_mw", ("logic", "port", "setup", "hold", "slew", "spare", "tie"), "all other standard cells"),
    ]
    for key, members, label in groups:
        ours = sum(kind_sums[member][4] for member in members)
        theirs = figures.get(key)
        theirs = f"{theirs:.3f} mW" if isinstance(theirs, (int, float)) else "absent from report.json"
        print(f"sign-off's {key} {theirs}, {label} here {ours:.3f} mW")
    print()
    print("A register, clock gate or macro is in the unit of its name, and a tree buffer in the unit of")
    print("the registers it clocks (top where they are in several units or are spares). Any other cell is")
    print("in the unit of the nearest register, clock gate or macro that it feeds, else of the nearest that")
    print("drives it, and spares are in top.")

    folder = os.path.dirname(args.out)
    if folder:
        os.makedirs(folder, exist_ok=True)
    with open(args.out, "w") as out:
        out.write(f"# standard-cell power of {run}\n")
        out.write(f"# power_mw {figures['power_mw']:.6f}, macro_power_mw {figures['macro_power_mw']:.6f}, "
                  f"macro adder {adder:.6f} mW, sums checked to {TOLERANCE_MW:g} mW\n")
        for block in (kind_rows, unit_rows, prefix_rows):
            out.write("\n")
            out.write("\t".join(text.replace(" mW", "_mw").replace(" %", "_pct").replace(" ", "_") for text in block[0]) + "\n")
            for row in block[1:]:
                out.write("\t".join(row) + "\n")
    say(f"wrote {args.out}")


if __name__ == "__main__":
    main()
