#!/usr/bin/env python3
# Fit unit vectors

import argparse
import collections
import math
import os
import random
import subprocess
import sys

REPOSITORY = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
MODEL = os.path.join(REPOSITORY, "model", "cei_model.py")
sys.path.insert(0, os.path.dirname(MODEL))

import cei_model  # noqa: E402

PILOTS = 128


def field(value, bits):
    return value & ((1 << bits) - 1)


def pack(values, bits):
    word = 0
    for index, value in enumerate(values):
        word |= field(value, bits) << (index * bits)
    return word


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def hex_text(value, digits):
    return format(field(value, 4 * digits), "0%dx" % digits)


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def complex_word(value):
    return pack([value[0], value[1]], 16)


def word_complex(word):
    return (signed(word, 16), signed(word >> 16, 16))


def stream_entries(words):
    """Entry lists H_xx, H_yx, H_xy, H_yy from a pilot-major stream of 512 words."""
    entries = [[], [], [], []]
    for index, word in enumerate(words):
        entries[index % 4].append(word_complex(word))
    return entries


def bank_entries(bank0, bank1):
    entries = [[], [], [], []]
    for p in range(PILOTS):
        entries[0].append(word_complex(bank0[p]))
        entries[1].append(word_complex(bank0[p] >> 32))
        entries[2].append(word_complex(bank1[p]))
        entries[3].append(word_complex(bank1[p] >> 32))
    return entries


def expect_fit(entries, conv_thresh):
    """Expected fit files of one set, in the formats of the model's unit fit vectors."""
    result = cei_model.fit(entries, conv_thresh)
    files = collections.defaultdict(list)
    files["det"] = [pack(list(det), 36) for det in result["det"]]
    files["vector"] = [pack([x, y, shift], 20) for x, y, shift in result["vector"]]
    files["angle"] = list(result["angle"])
    for step in result["passes"]:
        s0, s1, s2 = step["sums"]
        files["residual"] += [field(u, 24) for u in step["residual"]]
        files["sums"].append(field(s0, 32) | field(s1, 40) << 32 | field(s2, 48) << 72)
        files["correction"].append(pack(list(step["correction"]), 24))
        files["pass_model"].append(pack(list(step["model"]), 24))
    files["model"] = [result["model_data"]]
    files["status"] = [int(result["exceeded"]) << 32 | result["measure"]]
    return result, files


def expect_pilots(entries, model):
    return cei_model.feeder(entries, model)["pilot_data"]


def walk_entries(steps, amplitude=20000):
    """Determinant angle advancing by steps(p) turns a pilot, on H_xx and H_yy."""
    entries = [[], [], [], []]
    angle = 0.0
    for p in range(PILOTS):
        angle += steps(p) * 2 * math.pi
        value = (round(amplitude * math.cos(angle / 2)), round(amplitude * math.sin(angle / 2)))
        entries[0].append(value)
        entries[3].append(value)
        entries[1].append((0, 0))
        entries[2].append((0, 0))
    return entries


def delay_entries(rng, delay, curve, noise, amplitude=12000):
    """A polarization rotation under a delay of delay samples and a quadratic phase."""
    entries = [[], [], [], []]
    rotation = rng.uniform(0, 2 * math.pi)
    for p in range(PILOTS):
        k = 2 * p - 127
        phase = 2 * math.pi * delay * 8 * p / 1024 + curve * k * k + 0.3
        matrix = ((math.cos(rotation), -math.sin(rotation)), (math.sin(rotation), math.cos(rotation)))
        for index, (row, column) in enumerate(((0, 0), (1, 0), (0, 1), (1, 1))):
            value = amplitude * matrix[row][column]
            re = value * math.cos(phase) + rng.gauss(0, noise * amplitude)
            im = value * math.sin(phase) + rng.gauss(0, noise * amplitude)
            entries[index].append((max(-32768, min(32767, round(re))), max(-32768, min(32767, round(im)))))
    return entries


def extra_sets(rng):
    """Own cases: one sample of delay at the threshold edge, zero determinants, extreme shifts."""
    sets = []

    # one sample of delay, threshold at m and one below
    entries = delay_entries(rng, 1.0, 0.0, 0.02)
    measure = cei_model.fit(entries, 0)["measure"]
    sets.append(("one sample of delay, m = CONV_THRESH", entries, measure))
    sets.append(("one sample of delay, m = CONV_THRESH + 1", entries, max(measure - 1, 0)))

    # rank one, every determinant zero with nonzero entries
    entries = [[], [], [], []]
    for p in range(PILOTS):
        xx = (rng.randint(-8000, 8000), rng.randint(-8000, 8000))
        yx = (rng.randint(-8000, 8000), rng.randint(-8000, 8000))
        ratio = rng.choice(((1, 0), (0, 1), (-1, 1), (2, 0), (-1, -1)))
        entries[0].append(xx)
        entries[1].append(yx)
        entries[2].append(cei_model.complex_mul(ratio, xx))
        entries[3].append(cei_model.complex_mul(ratio, yx))
    sets.append(("rank one, zero determinants", entries, 0x1000))

    # a delayed channel with zero, extreme and folding determinants on some pilots
    entries = delay_entries(rng, 3.0, 0.00005, 0.05)
    specials = {
        5: ((0, 0), (0, 0), (0, 0), (0, 0)),
        6: ((-256, 0), (-1, 0), (1, 0), (512, 0)),
        7: ((-32768, -32768), (32767, -32768), (-32768, 32767), (-32768, -32768)),
        8: ((-32768, 0), (32767, 0), (-32768, 0), (32767, 0)),
        60: ((-32768, -32768), (-32768, -32768), (32767, 32767), (32767, 32767)),
        61: ((-1, 0), (0, 0), (0, 0), (1, 0)),
        62: ((0, -1), (0, 0), (0, 0), (0, 1)),
        127: ((0, 0), (0, 0), (0, 0), (0, 0)),
    }
    for p, matrix in specials.items():
        for index in range(4):
            entries[index][p] = matrix[index]
    sets.append(("special determinants", entries, 0))

    # largest supported delay with dispersion, noisy
    entries = delay_entries(rng, 15.0, 0.0001, 0.08)
    sets.append(("delay of 15 samples", entries, 0xFFFFFFFF))
    entries = delay_entries(rng, -15.0, -0.0001, 0.08)
    sets.append(("delay of -15 samples", entries, 0x100))

    # half-turn steps, the largest pass-1 sums
    entries = walk_entries(lambda p: 0.49 if p < 64 else -0.49)
    sets.append(("V walk of 0.49 turn", entries, 0))
    return sets


def main(argv):
    parser = argparse.ArgumentParser(description="Write the fit unit-test vectors")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--fit-count", type=int, default=16)
    parser.add_argument("--feeder-count", type=int, default=12)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args(argv)
    rng = random.Random(arguments.seed)

    # run the model's own unit vectors
    fit_dir = os.path.join(arguments.out, "model_fit")
    feeder_dir = os.path.join(arguments.out, "model_feeder")
    for name, count, directory in (("fit", arguments.fit_count, fit_dir), ("feeder", arguments.feeder_count, feeder_dir)):
        subprocess.run([sys.executable, MODEL, "unit", name, "--seed", str(arguments.seed),
                        "--count", str(count), "--out", directory], check=True)

    files = collections.defaultdict(list)
    names = []
    mismatches = 0

    def add_set(name, entries, conv_thresh, expected, pilots, gaps, forced=None):
        names.append(name)
        files["entry"] += [complex_word(entries[index][p]) for p in range(PILOTS) for index in range(4)]
        files["thresh"].append(conv_thresh)
        files["control"].append((1 if forced is not None else 0) << 4 | gaps)
        files["force_model"].append(pack(list(forced), 24) if forced is not None else 0)
        for key in ("det", "vector", "angle", "residual", "sums", "correction", "pass_model", "model", "status"):
            files[key] += expected[key]
        files["pilot"] += pilots

    # the model's fit sets, with the feeder's pilots for their final model
    fit_files = {name: read_hex(os.path.join(fit_dir, "fit_%s.hex" % name))
                 for name in ("entry", "conv_thresh", "det", "vector", "angle", "residual", "sums",
                              "correction", "pass_model", "model", "status")}
    for number in range(arguments.fit_count):
        words = fit_files["entry"][512 * number:512 * (number + 1)]
        entries = stream_entries(words)
        conv_thresh = fit_files["conv_thresh"][number]
        result, recomputed = expect_fit(entries, conv_thresh)
        expected = {}
        for key, per_set in (("det", 128), ("vector", 128), ("angle", 128), ("residual", 512), ("sums", 4),
                             ("correction", 4), ("pass_model", 4), ("model", 1), ("status", 1)):
            expected[key] = fit_files[key][per_set * number:per_set * (number + 1)]
            if expected[key] != recomputed[key]:
                print("model files and model functions disagree: set %d %s" % (number, key))
                mismatches += 1
        add_set("model fit set %d" % number, entries, conv_thresh, expected,
                expect_pilots(entries, result["model"]), number % 3)

    # the model's feeder sets, with the feeder's model forced after pass 4
    bank0 = read_hex(os.path.join(feeder_dir, "feeder_bank0.hex"))
    bank1 = read_hex(os.path.join(feeder_dir, "feeder_bank1.hex"))
    models = read_hex(os.path.join(feeder_dir, "feeder_model.hex"))
    pilots = read_hex(os.path.join(feeder_dir, "feeder_pilot.hex"))
    for number in range(arguments.feeder_count):
        entries = bank_entries(bank0[128 * number:128 * (number + 1)], bank1[128 * number:128 * (number + 1)])
        forced = tuple(signed(models[number] >> (24 * index), 24) for index in range(3))
        _, expected = expect_fit(entries, 0xFFFFFFFF)
        expected["model"] = [models[number]]
        add_set("model feeder set %d" % number, entries, 0xFFFFFFFF, expected,
                pilots[128 * number:128 * (number + 1)], number % 3, forced)

    # own cases
    for number, (name, entries, conv_thresh) in enumerate(extra_sets(rng)):
        result, expected = expect_fit(entries, conv_thresh)
        add_set(name, entries, conv_thresh, expected, expect_pilots(entries, result["model"]), (number + 1) % 3)

    # write the testbench files
    digits = {"entry": 8, "thresh": 8, "control": 2, "force_model": 18, "det": 18, "vector": 15, "angle": 4,
              "residual": 6, "sums": 30, "correction": 18, "pass_model": 18, "model": 18, "status": 9, "pilot": 32}
    bench_dir = os.path.join(arguments.out, "bench")
    os.makedirs(bench_dir, exist_ok=True)
    for key, width in digits.items():
        with open(os.path.join(bench_dir, key + ".hex"), "w") as handle:
            handle.write("\n".join(hex_text(value, width) for value in files[key]) + "\n")
    with open(os.path.join(bench_dir, "sets.txt"), "w") as handle:
        handle.write("\n".join(names) + "\n")
    print("bench vectors: %d sets in %s" % (len(names), bench_dir))
    if mismatches:
        print("FAIL: %d disagreements between the model's files and its functions" % mismatches)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
