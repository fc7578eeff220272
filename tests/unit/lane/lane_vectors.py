#!/usr/bin/env python3
# Lane unit test vectors

import argparse
import math
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
PILOTS = 128
BINS = 1024


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def pack(values, bits):
    word = 0
    for index, value in enumerate(values):
        word |= (value & ((1 << bits) - 1)) << (index * bits)
    return word


def unpack_matrix(word):
    """pilot_data word to [a, b, c, d], each (re, im)."""
    parts = [signed(word >> (16 * i), 16) for i in range(8)]
    return [(parts[2 * i], parts[2 * i + 1]) for i in range(4)]


def pack_matrix(matrix):
    return pack([part for entry in matrix for part in entry], 16)


# Reference, written from the specification's Bin lanes section
def reference_word(here, following, fraction, sigma2):
    if following is None:
        residual = [entry for entry in here]
    else:
        residual = [tuple(h[i] + (((n[i] - h[i]) * fraction) >> 3) for i in range(2))
                    for h, n in zip(here, following)]
    (a_re, a_im), (b_re, b_im), (c_re, c_im), (d_re, d_im) = residual

    g11 = ((a_re ** 2 + a_im ** 2 + c_re ** 2 + c_im ** 2) >> 12) + sigma2
    g22 = ((b_re ** 2 + b_im ** 2 + d_re ** 2 + d_im ** 2) >> 12) + sigma2
    g12_re = (a_re * b_re + a_im * b_im + c_re * d_re + c_im * d_im) >> 12
    g12_im = (a_re * b_im - a_im * b_re + c_re * d_im - c_im * d_re) >> 12
    det = max(g11 * g22 - g12_re ** 2 - g12_im ** 2, 1)

    # V = adj(G) R^H, in integer complex arithmetic
    def times_conj(left, right):
        return (left[0] * right[0] + left[1] * right[1], left[1] * right[0] - left[0] * right[1])

    def adjugate_entry(gain, near, cross, far):
        product = times_conj(cross, far)
        return (gain * near[0] - product[0], -gain * near[1] - product[1])

    g12 = (g12_re, g12_im)
    g21 = (g12_re, -g12_im)
    a, b, c, d = residual
    adjugate = [
        adjugate_entry(g22, a, g12, b),
        adjugate_entry(g22, c, g12, d),
        adjugate_entry(g11, b, g21, a),
        adjugate_entry(g11, d, g21, c),
    ]

    e = det.bit_length() - 1
    mantissa = det >> (e - 15) if e >= 15 else det << (15 - e)
    quotient = (1 << 31) // mantissa
    t = e - 7
    words = []
    for value in adjugate:
        for part in value:
            reduced = part >> 12
            if t >= 1:
                words.append(sat((reduced * quotient + (1 << (t - 1))) >> t, 12))
            else:
                words.append(sat(reduced * quotient * (1 << -t), 12))
    return pack(words, 12)


def load_model():
    path = os.path.join(ROOT, "model")
    sys.path.insert(0, path)
    try:
        import cei_model
    except ImportError as error:
        sys.exit("lane vectors: cannot import the reference model from %s (%s)" % (path, error))
    return cei_model


def model_word(model, here, following, fraction, sigma2):
    return model.lane_bin(here, following, fraction, sigma2)["coef"]


# Set stimulus
def set_pilots(rng, style):
    def entry(scale):
        top = 1 << (scale - 1)
        return (rng.randint(-top, top - 1), rng.randint(-top, top - 1))

    if style == "zero":
        return [[(0, 0)] * 4 for _ in range(PILOTS)]
    if style == "full":
        return [[(rng.choice((-32768, 32767)), rng.choice((-32768, 32767))) for _ in range(4)] for _ in range(PILOTS)]
    if style == "random":
        return [[entry(16) for _ in range(4)] for _ in range(PILOTS)]
    if style == "small":
        return [[entry(3) for _ in range(4)] for _ in range(PILOTS)]
    if style == "rank_one":
        pilots = []
        for _ in range(PILOTS):
            top, bottom = entry(15), entry(15)
            pilots.append([top, top, bottom, bottom])
        return pilots
    if style == "scales":
        return [[entry(rng.randint(1, 16)) for _ in range(4)] for _ in range(PILOTS)]
    if style == "power_of_two":
        # a = (8188, 256) and d = (8192, 0) give g11 = g22 = 2**14 and det = 2**28, so M = 2**15
        # and Q = 2**16. Vr = 4 a_re = 32752 sits on a rounding edge that Q - 1 would miss.
        variants = [
            [(8188, 256), (0, 0), (0, 0), (8192, 0)],
            [(-8188, 256), (0, 0), (0, 0), (8192, 0)],
            [(8192, 0), (0, 0), (0, 0), (8188, -256)],
            [(256, 8188), (0, 0), (0, 0), (0, -8192)],
        ]
        return [rng.choice(variants) for _ in range(PILOTS)]
    if style == "channel":
        amplitude = rng.uniform(2000, 16000)
        angle = rng.uniform(0, 2 * math.pi)
        pilots = []
        for p in range(PILOTS):
            theta = angle + 0.02 * p
            phase = rng.uniform(-0.3, 0.3)
            rotation = [math.cos(theta), -math.sin(theta), math.sin(theta), math.cos(theta)]
            matrix = []
            for value in rotation:
                re = amplitude * value * math.cos(phase) + rng.gauss(0, 0.05 * amplitude)
                im = amplitude * value * math.sin(phase) + rng.gauss(0, 0.05 * amplitude)
                matrix.append((sat(round(re), 16), sat(round(im), 16)))
            # rotation order is H_xx, H_xy, H_yx, H_yy, which is a, b, c, d
            pilots.append(matrix)
        return pilots
    raise ValueError(style)


STYLES = ["zero", "full", "random", "small", "rank_one", "scales", "channel", "power_of_two"]


def set_sigma2(rng, style):
    if style == "power_of_two":
        return 0
    if style in ("zero", "rank_one"):
        return rng.choice((0, 1))
    if style == "full":
        return 0xFFFF
    if style == "small":
        return rng.randint(0, 3)
    return rng.choice((0, 0x100, rng.randint(0, 0xFFFF), rng.randint(0, 16)))


def main(argv):
    parser = argparse.ArgumentParser(description="Lane unit test vectors")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--sets", type=int, default=3)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args(argv)

    model = load_model()
    rng = random.Random(arguments.seed)
    os.makedirs(arguments.out, exist_ok=True)
    disagreements = 0

    # check the model's own lane vectors against the reference
    unit_files = {name: os.path.join(arguments.out, "lane_%s.hex" % name) for name in ("pilot", "next", "bin", "sigma2", "coef")}
    for name, path in unit_files.items():
        if not os.path.exists(path):
            sys.exit("lane vectors: %s is missing; run the model's unit lane command first" % path)
    columns = {name: [int(line, 16) for line in open(path).read().split()] for name, path in unit_files.items()}
    count = len(columns["coef"])
    for index in range(count):
        bin_index = columns["bin"][index]
        p, fraction = bin_index >> 3, bin_index & 7
        here = unpack_matrix(columns["pilot"][index])
        following = unpack_matrix(columns["next"][index]) if p < PILOTS - 1 else None
        expected = reference_word(here, following, fraction, columns["sigma2"][index])
        if expected != columns["coef"][index]:
            disagreements += 1
            print("lane vectors: model vector %d (bin %d) gives %024x, the reference %024x"
                  % (index, bin_index, columns["coef"][index], expected))
    print("lane vectors: %d model vectors checked against the reference" % count)

    # whole sets, in the feeder's bin order
    sigma2_lines, pilot_lines, coef_lines = [], [], []
    for number in range(arguments.sets):
        style = STYLES[number] if number < len(STYLES) else rng.choice(STYLES)
        pilots = set_pilots(rng, style)
        sigma2 = set_sigma2(rng, style)
        sigma2_lines.append("%04x" % sigma2)
        pilot_lines += ["%032x" % pack_matrix(matrix) for matrix in pilots]
        for bin_index in range(BINS):
            p, fraction = bin_index >> 3, bin_index & 7
            following = pilots[p + 1] if p < PILOTS - 1 else None
            expected = model_word(model, pilots[p], following, fraction, sigma2)
            reference = reference_word(pilots[p], following, fraction, sigma2)
            if expected != reference:
                disagreements += 1
                print("lane vectors: set %d bin %d, the model gives %024x, the reference %024x"
                      % (number, bin_index, expected, reference))
            coef_lines.append("%024x" % expected)
        print("lane vectors: set %d, style %s, SIGMA2 %d" % (number, style, sigma2))

    for name, lines in (("set_sigma2.hex", sigma2_lines), ("set_pilot.hex", pilot_lines), ("set_coef.hex", coef_lines)):
        with open(os.path.join(arguments.out, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print("lane vectors: wrote %d sets, %d words from the model" % (arguments.sets, len(coef_lines)))

    if disagreements:
        print("lane vectors: %d disagreements between the model and the reference" % disagreements)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
