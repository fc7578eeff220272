#!/usr/bin/env python3
"""Port dump comparison"""

import argparse
import sys

SHOWN = 10


def read_header(dump, path, scope):
    """Return the names of the identifier codes declared in the scope itself, and every code."""
    scopes = []
    names = {}
    codes = set()
    for line in dump:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scopes.append(words[2])
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var":
            code = words[3]
            codes.add(code)
            if ".".join(scopes) == scope:
                name = words[4]
                if len(words) > 6 and words[5].startswith("["):
                    name += words[5]
                names.setdefault(code, []).append(name)
        elif words[0] == "$enddefinitions":
            if not names:
                raise ValueError(f"{path}: no signal in scope {scope}")
            return names, codes
    raise ValueError(f"{path}: no $enddefinitions in the header")


def blocks(dump, header, path):
    """Yield each time of the dump with the values of the scope that change at it, by name."""
    names, codes = header
    time = None
    changes = {}
    for number, line in enumerate(dump, 1):
        line = line.strip()
        if not line or line.startswith("$"):
            continue
        if line[0] == "#":
            if changes:
                yield time, changes
            time = int(line[1:])
            changes = {}
            continue
        if line[0] in "bBrR":
            value, _, code = line[1:].partition(" ")
        elif line[0] in "01xXzZ":
            value, code = line[0], line[1:]
        else:
            raise ValueError(f"{path}: body line {number} does not parse: {line[:60]}")
        if code not in names:
            if code not in codes:
                raise ValueError(f"{path}: body line {number} names the unknown code {code}")
            continue
        for name in names[code]:
            changes[name] = value.lower().lstrip("0") or "0"
    if time is None:
        raise ValueError(f"{path}: no value changes")
    if changes:
        yield time, changes


def compare(reference_path, candidate_path, scope):
    with open(reference_path) as reference, open(candidate_path) as candidate:
        reference_header = read_header(reference, reference_path, scope)
        candidate_header = read_header(candidate, candidate_path, scope)
        reference_set = {name for group in reference_header[0].values() for name in group}
        candidate_set = {name for group in candidate_header[0].values() for name in group}
        differences = []
        for name in sorted(reference_set ^ candidate_set):
            differences.append(f"signal {name} is in one dump only")

        times = 0
        changes = 0
        last = None
        reference_blocks = blocks(reference, reference_header, reference_path)
        candidate_blocks = blocks(candidate, candidate_header, candidate_path)
        while True:
            left = next(reference_blocks, None)
            right = next(candidate_blocks, None)
            if left is None and right is None:
                break
            if left is None or right is None:
                ended = reference_path if left is None else candidate_path
                differences.append(f"{ended} ends after time {last} while the other goes on")
                break
            if left[0] != right[0]:
                differences.append(f"time {left[0]} in the reference against time {right[0]}")
                break
            times += 1
            last = left[0]
            changes += len(left[1])
            for name in sorted(set(left[1]) | set(right[1])):
                before = left[1].get(name, "none")
                after = right[1].get(name, "none")
                if before != after and name in reference_set and name in candidate_set:
                    differences.append(f"time {left[0]}: {name} is {after}, the reference has {before}")
    return len(reference_set & candidate_set), times, changes, differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="dump of the reference RTL")
    parser.add_argument("candidate", help="dump of the RTL under test")
    parser.add_argument("--scope", default="baroda_cei_tb.dut",
                        help="scope whose own signals are compared, the block's ports and top-level nets")
    arguments = parser.parse_args()
    try:
        signals, times, changes, differences = compare(arguments.reference, arguments.candidate, arguments.scope)
    except (OSError, ValueError) as error:
        print(f"port compare: FAIL, {error}")
        return 1
    if differences:
        for line in differences[:SHOWN]:
            print(f"port compare: {line}")
        print(f"port compare: FAIL, {len(differences)} differences over {signals} signals")
        return 1
    print(f"port compare: PASS, {signals} signals, {times} times, {changes} value changes equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
