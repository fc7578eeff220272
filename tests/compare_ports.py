#!/usr/bin/env python3
"""Port dump comparison."""

import argparse
import sys


def read_header(dump, path, scope_name):
    """Return the names and widths of the codes of signals directly in a scope, read up to the end
    of the dump's definitions."""
    names = {}
    widths = {}
    scope = []
    for line in dump:
        tokens = line.split()
        if not tokens:
            continue
        if tokens[0] == "$scope":
            scope.append(tokens[2])
        elif tokens[0] == "$upscope":
            scope.pop()
        elif tokens[0] == "$var":
            if len(tokens) < 6 or tokens[-1] != "$end":
                raise ValueError(f"{path}: a $var line does not parse: {line.strip()}")
            if ".".join(scope) != scope_name:
                continue
            code = tokens[3]
            name = ".".join(scope + [tokens[4]]) + "".join(tokens[5:-1])
            names.setdefault(code, []).append(name)
            widths[code] = int(tokens[2])
        elif tokens[0] == "$enddefinitions":
            return names, widths
    raise ValueError(f"{path}: no $enddefinitions")


def declared_codes(path):
    """Return every code that the dump declares, in any scope."""
    codes = set()
    with open(path) as dump:
        for line in dump:
            tokens = line.split()
            if tokens and tokens[0] == "$var":
                codes.add(tokens[3])
            elif tokens and tokens[0] == "$enddefinitions":
                return codes
    raise ValueError(f"{path}: no $enddefinitions")


def extend(bits, width):
    """Extend a vector value to its width as the dump format says."""
    bits = bits.lower()
    if len(bits) >= width:
        return bits
    fill = bits[0] if bits[0] in "xz" else "0"
    return fill * (width - len(bits)) + bits


def changes(path, scope_name):
    """Yield the scope's names, then the time and the changed values of each time step that changes
    one of them."""
    every_code = declared_codes(path)
    with open(path) as dump:
        names, widths = read_header(dump, path, scope_name)
        if not names:
            raise ValueError(f"{path}: no signal in scope {scope_name}")
        yield names, widths
        state = {}
        time = 0
        step = {}
        for number, line in enumerate(dump, 1):
            line = line.strip()
            if not line:
                continue
            first = line[0]
            if first == "#":
                if step:
                    yield time, step
                    step = {}
                time = int(line[1:])
                continue
            if first == "$":
                continue
            if first in "bB":
                value, _, code = line[1:].partition(" ")
                value = extend(value, widths.get(code, len(value)))
            elif first in "rR":
                value, _, code = line.partition(" ")
            elif first in "01xXzZ":
                value, code = first.lower(), line[1:]
                if code not in widths and code in every_code:
                    continue
            else:
                raise ValueError(f"{path}: body line {number} does not parse: {line}")
            if code not in widths:
                if code in every_code:
                    continue
                raise ValueError(f"{path}: body line {number} names an undeclared code {code}")
            if state.get(code) != value:
                state[code] = value
                step[code] = value
        if step:
            yield time, step
        yield time, None


def named(step, names):
    """Return a time step's changes by signal name."""
    return {name: value for code, value in step.items() for name in names[code]}


def main():
    parser = argparse.ArgumentParser(description="Fail unless two value change dumps change the signals "
                                                 "of one scope to the same values at the same times. A "
                                                 "dump may hold deeper scopes as well; only the scope's "
                                                 "own signals are compared.")
    parser.add_argument("reference")
    parser.add_argument("candidate")
    parser.add_argument("--scope", default="baroda_cei_tb.dut",
                        help="compare the signals declared directly in this scope")
    parser.add_argument("--show", type=int, default=10, help="differences to print before stopping")
    args = parser.parse_args()

    print(f"compare ports: {args.reference} against {args.candidate}", flush=True)
    try:
        reference = changes(args.reference, args.scope)
        candidate = changes(args.candidate, args.scope)
        reference_names, reference_widths = next(reference)
        candidate_names, candidate_widths = next(candidate)

        # match the declarations
        declared = {}
        for names, widths, side in ((reference_names, reference_widths, 0),
                                    (candidate_names, candidate_widths, 1)):
            for code, entries in names.items():
                for name in entries:
                    declared.setdefault(name, [None, None])[side] = widths[code]
        unmatched = sorted(name for name, pair in declared.items() if pair[0] != pair[1])
        if unmatched:
            for name in unmatched[:args.show]:
                reference_width, candidate_width = declared[name]
                if reference_width is None or candidate_width is None:
                    side = "candidate" if reference_width is None else "reference"
                    print(f"declaration differs: {name} is declared only in the {side}")
                else:
                    print(f"declaration differs: {name} is {reference_width} bits wide in the reference "
                          f"and {candidate_width} in the candidate")
            print(f"compare ports: FAIL, {len(unmatched)} signals declared differently")
            return 1
        print(f"compare ports: {len(declared)} signals declared alike in {args.scope}", flush=True)

        # walk both dumps one time step at a time
        steps = 0
        values = 0
        differences = 0
        end = None
        reference_time, reference_step = next(reference)
        candidate_time, candidate_step = next(candidate)
        while reference_step is not None or candidate_step is not None:
            if reference_step is None or candidate_step is None:
                side = "reference" if reference_step is None else "candidate"
                time = candidate_time if reference_step is None else reference_time
                print(f"the {side} dump ends before time {time}")
                differences += 1
                break
            time = min(reference_time, candidate_time)
            left = named(reference_step, reference_names) if reference_time == time else {}
            right = named(candidate_step, candidate_names) if candidate_time == time else {}
            if left != right:
                for name in sorted(set(left) | set(right)):
                    if left.get(name) != right.get(name):
                        differences += 1
                        if differences <= args.show:
                            print(f"time {time}: {name} changes to {left.get(name, 'nothing')} in the reference "
                                  f"and to {right.get(name, 'nothing')} in the candidate")
                if differences >= args.show:
                    break
            steps += 1
            values += len(left)
            end = time
            if reference_time == time:
                reference_time, reference_step = next(reference)
            if candidate_time == time:
                candidate_time, candidate_step = next(candidate)
    except (OSError, ValueError) as error:
        print(f"compare ports: FAIL, {error}")
        return 1

    if steps == 0:
        print("compare ports: FAIL, no value change to compare")
        return 1
    if differences:
        stopped = f", stopped at the first {args.show}" if differences >= args.show else ""
        plural = "" if differences == 1 else "s"
        print(f"compare ports: FAIL, {differences} difference{plural}{stopped}")
        return 1
    print(f"compare ports: PASS, {values} value changes in {steps} time steps alike, up to time {end}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
