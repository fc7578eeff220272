#!/usr/bin/env python3
# Ingest unit test

import argparse
import os
import random
import shlex
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, HERE)
import ingest_golden as golden

RESET_CYCLES = 16
SOURCES = ["rtl/cei_pkg.sv", "rtl/cei_ingest.sv"]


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


class Stimulus:
    """Pin words a cycle: (rst, enable, valid, first, ypol, data)."""

    def __init__(self, rng):
        self.rng = rng
        self.words = []
        self.enable = 1
        self.beat_cycles = {}

    @property
    def cycle(self):
        return len(self.words)

    def idle(self, count):
        for _ in range(count):
            self.words.append((0, self.enable, 0, self.rng.randint(0, 1), self.rng.randint(0, 1), self.rng.getrandbits(96)))

    def idle_until(self, cycle):
        if cycle < self.cycle:
            raise ValueError("stimulus already at cycle %d, past %d" % (self.cycle, cycle))
        self.idle(cycle - self.cycle)

    def reset(self, count=RESET_CYCLES, beats=False):
        for _ in range(count):
            self.words.append((1, self.enable, int(beats and self.rng.random() < 0.5), self.rng.randint(0, 1), 0, self.rng.getrandbits(96)))

    def set_enable(self, value):
        self.enable = value

    def beat(self, first, ypol=0, data=None):
        if data is None:
            data = self.rng.getrandbits(96)
        self.words.append((0, self.enable, 1, first, ypol, data))
        return self.cycle - 1

    def symbol(self, ypol, beats=golden.BEATS, gap=0.0, data=None):
        """Send one symbol; return the pin cycles of its first and last beat."""
        cycles = []
        for index in range(beats):
            while gap and self.rng.random() < gap:
                self.idle(1)
            cycles.append(self.beat(int(index == 0), ypol, None if data is None else data[index]))
        return cycles[0], cycles[-1]

    def symbol_ending_at(self, ypol, last_cycle):
        """Send a symbol whose last beat lands on last_cycle exactly."""
        self.idle_until(last_cycle - (golden.BEATS - 1))
        return self.symbol(ypol)


def directed(rng):
    """Directed cases: name, stimulus span and the outcome the specification asks for."""
    stimulus = Stimulus(rng)
    cases = []

    def case(name, build, expect):
        stimulus.reset()
        stimulus.idle(4)
        begin = stimulus.cycle
        build()
        stimulus.idle(8)
        cases.append((name, begin, stimulus.cycle, expect))

    def pair(gap=0.0):
        stimulus.symbol(0, gap=gap)
        return stimulus.symbol(1, gap=gap)

    case("pair", lambda: pair(), {"accept": 1, "writes": 128})
    case("pair with gaps", lambda: pair(0.3), {"accept": 1, "writes": 128})

    def short_x():
        stimulus.symbol(0, beats=10)
        pair()
    case("short X", short_x, {"short": 1, "accept": 1, "writes": 138})

    def short_y():
        stimulus.symbol(0)
        stimulus.symbol(1, beats=20)
        stimulus.symbol(1)
    case("short Y abandons the pair", short_y, {"short": 1, "orphan": 1, "accept": 0, "writes": 84})

    def short_x_pending():
        stimulus.symbol(0)
        stimulus.symbol(0, beats=30)
        stimulus.symbol(1)
    case("short X drops the pending X", short_x_pending, {"short": 1, "orphan": 1, "accept": 0, "writes": 94})

    def long_symbol():
        stimulus.symbol(0)
        for _ in range(3):
            stimulus.beat(0)
        stimulus.symbol(1)
    case("long X", long_symbol, {"long": 1, "accept": 1, "writes": 128})

    case("orphan Y", lambda: stimulus.symbol(1), {"orphan": 1, "writes": 0})

    def repeated():
        stimulus.symbol(0)
        pair()
    case("repeated X", repeated, {"repeated": 1, "accept": 1, "writes": 192})

    def spacing(x_offset, y_last_offset):
        def build():
            _, last = pair()
            stimulus.idle_until(last + x_offset)
            stimulus.symbol(0)
            stimulus.symbol_ending_at(1, last + y_last_offset)
        return build

    case("X at 600", spacing(600, 3328), {"accept": 2, "writes": 256})
    case("X at 599", spacing(599, 3328), {"accept": 1, "drop": 1, "overrun": 1, "writes": 128})
    case("Y at 3328", spacing(700, 3328), {"accept": 2, "writes": 256})
    case("Y at 3327", spacing(700, 3327), {"accept": 1, "drop": 1, "overrun": 1, "writes": 256})
    case("X at 599 and Y at 3327", spacing(599, 3327), {"accept": 1, "drop": 1, "overrun": 1, "writes": 128})

    def drop_not_counted():
        _, last = pair()
        stimulus.idle_until(last + 600)
        stimulus.symbol(0)
        stimulus.symbol_ending_at(1, last + 3000)
        stimulus.idle_until(last + 3100)
        stimulus.symbol(0)
        stimulus.symbol_ending_at(1, last + 3400)
    case("a dropped pair is not the last accepted", drop_not_counted, {"accept": 2, "drop": 1, "writes": 384})

    def reset_clears_spacing():
        pair()
        stimulus.idle(2)
        stimulus.reset()
        pair()
    case("reset meets both rules", reset_clears_spacing, {"accept": 2, "writes": 256})

    def doomed_replaced():
        _, last = pair()
        stimulus.idle_until(last + 100)
        stimulus.symbol(0)
        stimulus.idle_until(last + 700)
        stimulus.symbol(0)
        stimulus.symbol_ending_at(1, last + 3328)
    case("doomed X replaced", doomed_replaced, {"accept": 2, "repeated": 1, "writes": 256})

    def doomed_first_beat():
        _, last = pair()
        stimulus.idle_until(last + 599)
        stimulus.symbol(0, beats=1)
        stimulus.symbol(0)
        stimulus.symbol_ending_at(1, last + 3328)
    case("X cut short over the rule", doomed_first_beat, {"accept": 2, "short": 1, "writes": 256})

    def enable_low():
        stimulus.symbol(0)
        stimulus.set_enable(0)
        stimulus.symbol(1, beats=5)
        stimulus.idle(3)
        stimulus.set_enable(1)
        for _ in range(4):
            stimulus.beat(0)
        stimulus.symbol(1)
        pair()
    case("enable low clears the pending X", enable_low, {"orphan": 1, "accept": 1, "long": 0, "writes": 192})

    def enable_mid_y():
        stimulus.symbol(0)
        stimulus.symbol(1, beats=40)
        stimulus.set_enable(0)
        stimulus.idle(2)
        stimulus.set_enable(1)
        for _ in range(24):
            stimulus.beat(0)
    case("enable low in a Y", enable_mid_y, {"accept": 0, "long": 0, "short": 0, "writes": 104})

    def reset_mid():
        stimulus.symbol(0, beats=20)
        stimulus.reset(beats=True)
        for _ in range(10):
            stimulus.beat(0)
        pair()
    # the beat in the cycle before rst rises is dropped with the beats in reset
    case("reset in a symbol", reset_mid, {"accept": 1, "long": 0, "short": 0, "writes": 147})

    return stimulus, cases


def random_traffic(stimulus, cycles):
    rng = stimulus.rng
    end = stimulus.cycle + cycles
    while stimulus.cycle < end:
        choice = rng.random()
        if choice < 0.55:
            stimulus.symbol(rng.random() < 0.55, gap=rng.choice((0.0, 0.0, 0.2)))
        elif choice < 0.7:
            stimulus.symbol(rng.randint(0, 1), beats=rng.randint(1, 63))
        elif choice < 0.8:
            for _ in range(rng.randint(1, 4)):
                stimulus.beat(0)
        elif choice < 0.85:
            stimulus.set_enable(0)
            stimulus.idle(rng.randint(1, 5))
            stimulus.set_enable(1)
        elif choice < 0.87:
            stimulus.reset(rng.randint(1, RESET_CYCLES), beats=True)
        else:
            stimulus.idle(rng.choice((1, 10, 300, 700, 2000)))


def model_symbols(stimulus, directory):
    """Drive the model's LS vectors as written symbols; return the expected writes."""
    def lines(name):
        with open(os.path.join(directory, name)) as handle:
            return [int(line, 16) for line in handle.read().split()]

    columns = lines("ingest_column.hex")
    data = lines("ingest_data.hex")
    raw = lines("ingest_raw.hex")
    if len(data) != 64 * len(columns) or len(raw) != len(data):
        raise ValueError("model ingest vectors: %d symbols, %d beats, %d words" % (len(columns), len(data), len(raw)))
    expected = []
    last_accept = None
    x_ready = False
    stimulus.reset()
    stimulus.idle(4)
    for number, column in enumerate(columns):
        if column == 0 and last_accept is not None:
            stimulus.idle_until(max(stimulus.cycle, last_accept + golden.RAW_GAP))
        if column == 1 and not x_ready:
            if last_accept is not None:
                stimulus.idle_until(max(stimulus.cycle, last_accept + golden.RAW_GAP))
            stimulus.symbol(0)
        if column == 1 and last_accept is not None:
            stimulus.idle_until(max(stimulus.cycle, last_accept + golden.PAIR_GAP - golden.BEATS + 1))
        beats = data[64 * number:64 * (number + 1)]
        first, last = stimulus.symbol(column, data=beats)
        for beat in range(golden.BEATS):
            expected.append("%d write %d %d %028x" % (first + beat + 2, column, beat, raw[64 * number + beat]))
        x_ready = column == 0
        if column == 1:
            last_accept = last
    stimulus.idle(8)
    return expected


def write_files(work, stimulus):
    path = os.path.join(work, "stimulus.hex")
    with open(path, "w") as handle:
        for rst, enable, valid, first, ypol, data in stimulus.words:
            word = (rst << 100) | (enable << 99) | (valid << 98) | (first << 97) | (ypol << 96) | data
            handle.write("%026x\n" % word)
    files = os.path.join(work, "files.f")
    with open(files, "w") as handle:
        for source in SOURCES:
            handle.write(os.path.join(ROOT, source) + "\n")
        handle.write(os.path.join(HERE, "ingest_tb.sv") + "\n")
    return path, files


def run_simulator(kind, work, files, arguments, seed):
    log = os.path.join(work, "%s.log" % kind)
    if kind == "sim":
        command = shlex.split(os.environ["SIM"]) + ["-f", files, "--top", "ingest_tb", "--seed", str(seed)] + arguments
    else:
        build = os.path.join(work, "verilator")
        compile_command = shlex.split(os.environ.get("VERILATOR", "verilator")) + [
            "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
            "--top-module", "ingest_tb", "-Mdir", build, "--build-jobs", "3", "-f", files]
        print("building with Verilator", flush=True)
        result = subprocess.run(compile_command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if result.returncode != 0:
            print(result.stdout[-4000:])
            return False, "Verilator build failed"
        command = [os.path.join(build, "Vingest_tb"), "+verilator+seed+%d" % max(seed, 1)] + arguments
    print("running the %s run" % kind, flush=True)
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, text=True, timeout=1800)
    text = open(log).read()
    if result.returncode != 0 or "ingest_tb: done" not in text:
        print(text[-3000:])
        return False, "exit %d, see %s" % (result.returncode, log)
    return True, log


def read_log(path):
    events = []
    with open(path) as handle:
        for line in handle:
            cycle, text = line.rstrip("\n").split(" ", 1)
            if int(cycle) >= RESET_CYCLES:
                events.append("%s %s" % (cycle, text))
    return events


def compare(expected, actual):
    missing = sorted(set(expected) - set(actual))
    extra = sorted(set(actual) - set(expected))
    same = not missing and not extra and len(expected) == len(actual)
    detail = "%d events" % len(expected)
    if not same:
        detail += ", missing %s, unexpected %s" % (missing[:3], extra[:3])
    return same, detail


def count_kind(events, begin, end, kind):
    total = 0
    for cycle, text in events:
        if begin <= cycle < end + 2 and (text == kind or (kind == "writes" and text.startswith("write "))):
            total += 1
    return total


def main():
    parser = argparse.ArgumentParser(description="ingest unit test")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random-cycles", type=int, default=60000)
    parser.add_argument("--model-count", type=int, default=24)
    parser.add_argument("--simulators", default="sim,verilator")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "unit", "ingest"))
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    tally = Tally()
    rng = random.Random(arguments.seed)
    simulators = arguments.simulators.split(",")
    if "sim" in simulators and not os.environ.get("SIM"):
        tally.record(False, "SIM is not set (tools/tools.mk sets the simulator command)")
        print("%d passed, %d failed" % (tally.passed, tally.failed))
        return 1

    # directed cases against the specification's outcomes
    stimulus, cases = directed(rng)
    events = golden.expected_events(stimulus.words)
    for name, begin, end, expect in cases:
        for kind, number in sorted(expect.items()):
            found = count_kind(events, begin, end, kind)
            tally.record(found == number, "golden %s: %s %d, expected %d" % (name, kind, found, number))

    # random traffic must reach every outcome
    print("building random traffic, %d cycles" % arguments.random_cycles, flush=True)
    stimulus.reset()
    random_begin = stimulus.cycle
    random_traffic(stimulus, arguments.random_cycles)
    random_end = stimulus.cycle
    random_events = golden.expected_events(stimulus.words)
    for kind in ("accept", "drop", "overrun", "short", "long", "orphan", "repeated", "writes"):
        found = count_kind(random_events, random_begin, random_end, kind)
        tally.record(found > 0, "random traffic: %d %s" % (found, kind))

    # then the model's LS vectors
    model_dir = os.path.join(arguments.work, "model")
    command = [sys.executable, os.path.join(ROOT, "model", "cei_model.py"), "unit", "ingest",
               "--seed", str(arguments.seed), "--count", str(arguments.model_count), "--out", model_dir]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    print(result.stdout, end="")
    if result.returncode != 0:
        tally.record(False, "model vectors: exit %d" % result.returncode)
        print("%d passed, %d failed" % (tally.passed, tally.failed))
        return 1
    model_expected = model_symbols(stimulus, model_dir)
    events = golden.expected_events(stimulus.words)
    expected = ["%d %s" % event for event in events if event[0] >= RESET_CYCLES]
    tally.record(set(model_expected) <= set(expected), "golden LS agrees with the model on %d writes" % len(model_expected))

    # a corrupted expectation must be caught
    corrupted = list(expected)
    corrupted[len(corrupted) // 2] += "0"
    tally.record(not compare(corrupted, expected)[0], "comparison catches a corrupted event")

    stimulus_path, files = write_files(arguments.work, stimulus)
    print("stimulus: %d cycles, %d expected events" % (len(stimulus.words), len(expected)), flush=True)
    plusargs = ["+stimulus=" + stimulus_path, "+cycles=%d" % len(stimulus.words)]
    for kind in simulators:
        log_path = os.path.join(arguments.work, "%s_events.txt" % kind)
        ok, detail = run_simulator(kind, arguments.work, files, plusargs + ["+log=" + log_path], arguments.seed)
        tally.record(ok, "%s run: %s" % (kind, detail))
        if not ok:
            continue
        actual = read_log(log_path)
        same, detail = compare(expected, actual)
        tally.record(same, "%s events against the golden function: %s" % (kind, detail))
        parsed = [(int(event.split(" ", 1)[0]), event.split(" ", 1)[1]) for event in actual]
        misses = []
        for name, begin, end, expect in cases:
            for outcome, number in sorted(expect.items()):
                if count_kind(parsed, begin, end, outcome) != number:
                    misses.append("%s: %s" % (name, outcome))
        tally.record(not misses, "%s directed outcomes as specified%s" % (kind, ", misses %s" % misses if misses else ""))
        tally.record(set(model_expected) <= set(actual), "%s writes of the model's %d beats" % (kind, len(model_expected)))

    print("%d passed, %d failed" % (tally.passed, tally.failed))
    return 0 if tally.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
