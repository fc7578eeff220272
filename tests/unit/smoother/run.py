#!/usr/bin/env python3
# Smoother unit test

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))

SOURCES = [
    "rtl/cei_pkg.sv",
    "tb/models/ICGx1_ASAP7_75t_R.sv",
    "tb/models/fakeram7_64x28.sv",
    "rtl/cei_clock_gate.sv",
    "rtl/cei_sram_64x28.sv",
    "rtl/cei_smoother_compress.sv",
    "rtl/cei_smoother_filter.sv",
    "rtl/cei_smoother.sv",
]

# start is cycle 0: reads from cycle 1, entry o at 44 + o, done one cycle after the last
FIRST_ENTRY = 44
DONE = 556


class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def record(self, passed, text):
        print("%s %s" % ("PASS" if passed else "FAIL", text), flush=True)
        if passed:
            self.passed += 1
        else:
            self.failed += 1


def write_file_list(work):
    path = os.path.join(work, "files.f")
    with open(path, "w") as handle:
        for source in SOURCES:
            handle.write(os.path.join(ROOT, source) + "\n")
        handle.write(os.path.join(HERE, "smoother_tb.sv") + "\n")
    return path


def build_verilator(work, files):
    build = os.path.join(work, "verilator")
    command = shlex.split(os.environ.get("VERILATOR", "verilator")) + [
        "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "--top-module", "smoother_tb", "-Mdir", build, "--build-jobs", "3", "-f", files]
    print("building with Verilator", flush=True)
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        print(result.stdout[-4000:])
        return None
    return os.path.join(build, "Vsmoother_tb")


def simulate(kind, work, files, binary, plusargs, seed, name):
    if kind == "sim":
        command = shlex.split(os.environ["SIM"]) + ["-f", files, "--top", "smoother_tb", "--seed", str(seed)] + plusargs
    else:
        command = [binary, "+verilator+seed+%d" % max(seed, 1)] + plusargs
    log = os.path.join(work, "%s_%s.log" % (kind, name))
    print("running %s %s" % (kind, name), flush=True)
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, text=True, timeout=1800)
    return result.returncode, open(log).read(), log


def main():
    parser = argparse.ArgumentParser(description="smoother unit test")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=24)
    parser.add_argument("--simulators", default="sim,verilator")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "unit", "smoother"))
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    tally = Tally()
    simulators = arguments.simulators.split(",")
    if "sim" in simulators and not os.environ.get("SIM"):
        tally.record(False, "SIM is not set (tools/tools.mk sets the simulator command)")
        print("%d passed, %d failed" % (tally.passed, tally.failed))
        return 1

    # model vectors, and a copy with one entry changed
    vectors = os.path.join(arguments.work, "model")
    command = [sys.executable, os.path.join(ROOT, "model", "cei_model.py"), "unit", "smoother",
               "--seed", str(arguments.seed), "--count", str(arguments.count), "--out", vectors]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    print(result.stdout, end="")
    if result.returncode != 0:
        tally.record(False, "model vectors: exit %d" % result.returncode)
        print("%d passed, %d failed" % (tally.passed, tally.failed))
        return 1
    corrupted = os.path.join(arguments.work, "corrupted")
    shutil.rmtree(corrupted, ignore_errors=True)
    shutil.copytree(vectors, corrupted)
    entry_path = os.path.join(corrupted, "smoother_entry.hex")
    lines = open(entry_path).read().split("\n")
    lines[700] = "%08x" % (int(lines[700], 16) ^ 1)
    open(entry_path, "w").write("\n".join(lines))

    files = write_file_list(arguments.work)
    binary = None
    if "verilator" in simulators:
        binary = build_verilator(arguments.work, files)
        if binary is None:
            tally.record(False, "Verilator build")
            simulators.remove("verilator")

    sets = ["+sets=%d" % arguments.count]
    for kind in simulators:
        # every set, one of them cut by a reset and run again
        plusargs = ["+vectors=" + vectors, "+reset_set=5"] + sets
        code, text, log = simulate(kind, arguments.work, files, binary, plusargs, arguments.seed, "sets")
        passed = code == 0 and "smoother_tb: PASS" in text
        tally.record(passed, "%s: %d sets against the model (%s)" % (kind, arguments.count, log))
        found = re.search(r"first entry (\d+) cycles, start to done (\d+) cycles", text)
        if found:
            first, done = int(found.group(1)), int(found.group(2))
            tally.record(first == FIRST_ENTRY and done == DONE,
                         "%s: start to first entry %d cycles, start to done %d cycles" % (kind, first, done))
        else:
            tally.record(False, "%s: no cycle counts in %s" % (kind, log))

        # the checks must fail on bad input
        plusargs = ["+vectors=" + corrupted, "+sets=2"]
        code, text, log = simulate(kind, arguments.work, files, binary, plusargs, arguments.seed, "corrupted")
        tally.record("FAIL set 1 entry 188" in text and "smoother_tb: FAIL" in text,
                     "%s: a changed expected entry is reported" % kind)
        plusargs = ["+vectors=" + vectors, "+sets=1", "+collide"]
        code, text, log = simulate(kind, arguments.work, files, binary, plusargs, arguments.seed, "collide")
        tally.record(code != 0 and "raw bank read and ingest write in the same cycle" in text,
                     "%s: the read and write assertion fires on a collision (exit %d)" % (kind, code))
        plusargs = ["+vectors=" + vectors, "+sets=1", "+break_order"]
        code, text, log = simulate(kind, arguments.work, files, binary, plusargs, arguments.seed, "break_order")
        tally.record(code != 0 and "entry order broken" in text,
                     "%s: the entry order assertion fires on a forced index (exit %d)" % (kind, code))

    print("%d passed, %d failed" % (tally.passed, tally.failed))
    return 0 if tally.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
