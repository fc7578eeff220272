# Baroda-CEI case generator

import argparse
import cmath
import collections
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cei_model as model

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIR = os.path.join(ROOT, "tests", "cases")

# Input scale: the LS entry 2 H sits near 2^11 and the smoothed entry 8 H near 2^13.
GAIN = 1300.0

EDGE_PILOTS = (0, 1, 2, 3, 124, 125, 126, 127)
EDGE_BINS = tuple(range(0, 32)) + tuple(range(992, 1024))
BINS_ALL = 1024


class Channel:
    """H(bin) = gain r(bin) exp(j phi(bin)) U(bin) D(bin), U a slowly turning SU(2) rotation.

    r is an optional gain ripple and D = diag(1, y) an optional loss of the Y column, both 1
    unless given, so that the Gram determinant can vary across the band.
    """

    def __init__(self, gain, delay, dispersion, snr_db, seed, phase=None, drift=1.0, bounds=None, note="",
                 ripple=None, loss=None):
        rng = random.Random(seed)
        self.bounds = bounds or {}
        self.note = note
        self.ripple = ripple
        self.loss = loss
        self.gain = gain
        self.delay = delay
        self.dispersion = dispersion
        self.snr_db = snr_db
        self.seed = seed
        self.phase = rng.uniform(-math.pi, math.pi) if phase is None else phase
        self.theta = (rng.uniform(0, math.pi), rng.uniform(-drift, drift))
        self.psi = (rng.uniform(-math.pi, math.pi), rng.uniform(-drift, drift))
        self.chi = (rng.uniform(-math.pi, math.pi), rng.uniform(-drift, drift))
        self.noise_seed = rng.randrange(1 << 30)

    def common_phase(self, position):
        """phi in rad at a bin position (a float, so pilots and model positions share it)."""
        edge = (position - 508.0) / 508.0
        return self.phase + 2 * math.pi * self.delay * position / 1024.0 + self.dispersion * edge * edge

    def matrix(self, position):
        fraction = position / 1024.0
        theta = self.theta[0] + self.theta[1] * fraction
        psi = self.psi[0] + self.psi[1] * fraction
        chi = self.chi[0] + self.chi[1] * fraction
        rotation = [
            [math.cos(theta) * cmath.exp(1j * psi), -math.sin(theta) * cmath.exp(-1j * chi)],
            [math.sin(theta) * cmath.exp(1j * chi), math.cos(theta) * cmath.exp(-1j * psi)],
        ]
        common = self.gain * cmath.exp(1j * self.common_phase(position))

        # ripple (depth, periods across the band, phase) and Y column loss (first bin, last bin)
        if self.ripple is not None:
            depth, periods, offset = self.ripple
            common *= 1.0 + depth * math.cos(2 * math.pi * periods * fraction + offset)
        column_gain = [1.0, 1.0]
        if self.loss is not None:
            column_gain[1] = self.loss[0] + (self.loss[1] - self.loss[0]) * fraction
        return [[common * rotation[row][column] * column_gain[column] for column in range(2)] for row in range(2)]

    def describe(self):
        text = "gain %g, delay %g, dispersion %g rad, SNR %s, seed %d" % (
            self.gain, self.delay, self.dispersion,
            "none" if self.snr_db is None else "%g dB" % self.snr_db, self.seed)
        if self.ripple is not None:
            text += ", ripple %g over %g periods" % self.ripple[:2]
        if self.loss is not None:
            text += ", Y column gain %g to %g" % self.loss
        return text


def quantize(value):
    return max(-2048, min(2047, int(round(value))))


def pilot_beats(channel):
    """pil_data of the X symbol's 64 beats and the Y symbol's 64 beats."""
    rng = random.Random(channel.noise_seed)
    if channel.snr_db is None:
        sigma = 0.0
    else:
        sigma = channel.gain / math.sqrt(10 ** (channel.snr_db / 10.0)) / math.sqrt(2.0)
    symbols = []
    for column in range(2):
        beats = []
        for beat in range(model.BEATS):
            values = []
            for tone in range(2):
                p = 2 * beat + tone
                a, q = model.PILOT_SYMBOLS[p]
                h = channel.matrix(8 * p)
                for row in range(2):
                    received = h[row][column] * complex(a, q)
                    received += complex(rng.gauss(0, sigma), rng.gauss(0, sigma))
                    values += [quantize(received.real), quantize(received.imag)]
            beats.append(model.pack(values, 12))
        symbols.append(beats)
    return symbols


# Figures of merit

def fitted_phase(model_coefficients, position):
    """Model phase in rad at a bin position, k = (bin - 508) / 4."""
    c0, c1, c2 = model_coefficients
    k = (position - 508.0) / 4.0
    turns = c0 / 2.0 ** 24 + c1 * k / 2.0 ** 24 + c2 * k * k / 2.0 ** 32
    return 2 * math.pi * turns


def half_turn_error(value):
    """Wrap a phase difference into [-pi/2, pi/2), since the fit sees phi through det, at 2 phi."""
    return (value + math.pi / 2) % math.pi - math.pi / 2


def figures(channel, result):
    """Model edge error, edge pilot phase error and equalizer EVM for one set."""
    coefficients = result["fit"]["model"]
    errors = [half_turn_error(fitted_phase(coefficients, 8 * p) - channel.common_phase(8 * p))
              for p in range(model.PILOTS)]
    model_edge = max(abs(errors[0]), abs(errors[-1]))
    model_worst = max(abs(error) for error in errors)

    # compare the unwrapped phase change across the band
    fitted_span = fitted_phase(coefficients, 8 * 127) - fitted_phase(coefficients, 0)
    true_span = channel.common_phase(8 * 127) - channel.common_phase(0)
    span = abs(fitted_span - true_span)

    # measure smoothed det phase at the edge pilots against 2 phi
    smoothed = result["smoothed"]["entries"]
    pilot_errors = []
    for p in EDGE_PILOTS:
        det = model.determinant(*(smoothed[index][p] for index in range(4)))
        if det == (0, 0) or channel.gain == 0:
            continue
        observed = math.atan2(det[1], det[0])
        pilot_errors.append(abs(half_turn_error((observed - 2 * channel.common_phase(8 * p)) / 2)))
    pilot_edge = max(pilot_errors) if pilot_errors else None
    exponents, carries = lane_figures(result, channel.sigma2)

    # measure W times the derotated channel against identity
    if channel.gain == 0:
        return {"model_edge": model_edge, "model_worst": model_worst, "span": span, "pilot_edge": pilot_edge,
                "evm": None, "evm_edge": None, "zero_coef": all(word == 0 for word in result["coef"]),
                "exponents": exponents, "carries": carries, "sigma2": channel.sigma2}
    power = []
    for bin_index, word in enumerate(result["coef"]):
        w = model.unpack_complex(word, 12, 4)
        equalizer = [[complex(*w[0]), complex(*w[1])], [complex(*w[2]), complex(*w[3])]]
        h = channel.matrix(bin_index)
        turn = cmath.exp(-1j * fitted_phase(coefficients, bin_index)) * 8.0 / 2.0 ** 23
        total = 0.0
        for row in range(2):
            for column in range(2):
                value = sum(equalizer[row][i] * h[i][column] for i in range(2)) * turn
                total += abs(value - (1.0 if row == column else 0.0)) ** 2
        power.append(total / 2.0)
    evm = 10 * math.log10(max(sum(power) / len(power), 1e-30))
    edge_power = [power[b] for b in EDGE_BINS]
    evm_edge = 10 * math.log10(max(sum(edge_power) / len(edge_power), 1e-30))
    return {"model_edge": model_edge, "model_worst": model_worst, "span": span, "pilot_edge": pilot_edge,
            "evm": evm, "evm_edge": evm_edge, "zero_coef": None, "exponents": exponents, "carries": carries,
            "sigma2": channel.sigma2}


def format_figures(values):
    parts = ["model edge %.4f rad" % values["model_edge"], "model worst %.4f rad" % values["model_worst"],
             "span error %.4f rad" % values["span"]]
    if values["pilot_edge"] is not None:
        parts.append("edge pilots %.4f rad" % values["pilot_edge"])
    if values["evm"] is not None:
        parts.append("EVM %.1f dB (edge bins %.1f dB)" % (values["evm"], values["evm_edge"]))
    parts.append("determinant exponents %d to %d" % values["exponents"])
    if values["zero_coef"] is not None:
        parts.append("coefficients all zero" if values["zero_coef"] else "coefficients not all zero")
    return ", ".join(parts)


# Cases

def sigma2_for(snr_db):
    """SIGMA2 matching the noise: 64 sigma_n^2 / 4096, with 8 H in the smoothed bank."""
    noise = GAIN * GAIN / 10 ** (snr_db / 10.0)
    return min(0xFFFF, int(round(noise / 64.0)))


CASES = [
    {
        "name": "workload",
        "purpose": "Sustained-rate run with varied moderate channels.",
        "noise_sel": 3, "sigma2": 0x0100, "conv_thresh": 0x1000,
        "bounds": {"evm": -20.0},
        "channels": [
            Channel(GAIN, 2.0, 0.5, 22, 101),
            Channel(GAIN, -5.5, -1.0, 20, 102),
            Channel(0.8 * GAIN, 6.25, 2.0, 24, 103),
            Channel(GAIN, -3.5, 0.0, 20, 104),
            Channel(1.1 * GAIN, 0.3, -2.5, 26, 105),
            Channel(0.9 * GAIN, 4.75, 1.5, 21, 106),
        ],
    },
    {
        "name": "delay_one",
        "purpose": "One sample of delay from the zero model. The fit must follow the "
                   "determinant phase to +2 pi at the band edge, not a wrapped line.",
        "noise_sel": 3, "sigma2": 0x0100, "conv_thresh": 0x1000,
        "bounds": {"model_edge": 0.02, "span": 0.02, "evm": -30.0},
        "channels": [Channel(GAIN, 1.0, 0.0, 35, 201, phase=0.3)],
    },
    {
        "name": "edge_phase",
        "purpose": "Four samples of delay with the widest taps. The edge pilots must keep "
                   "the linear phase.",
        "noise_sel": 7, "sigma2": 0x0100, "conv_thresh": 0x1000,
        "bounds": {"model_edge": 0.02, "span": 0.02, "pilot_edge": 0.05, "evm": -16.0},
        "channels": [Channel(GAIN, 4.0, 0.0, 35, 301, phase=-0.7)],
    },
    {
        "name": "high_noise",
        "purpose": "Low SNR with wide taps and SIGMA2 matched to the noise.",
        "noise_sel": 6, "sigma2": sigma2_for(6), "conv_thresh": 0x1000,
        "bounds": {"evm": -10.0, "sigma2_flip": (5, 900)},
        "channels": [
            Channel(GAIN, 3.0, 1.0, 6, 401),
            Channel(GAIN, -2.0, -0.5, 6, 402),
        ],
    },
    {
        "name": "no_converge",
        "purpose": "CONV_THRESH 0, so every set sets CONV_EXCEEDED. Set 1 steps the phase "
                   "past the unwrap limit. Set 2 is a supported channel whose pass 1 "
                   "correction of c0 passes half a turn and wraps; the fit must still "
                   "converge on it (m = 0, so CONV_EXCEEDED stays low).",
        "noise_sel": 3, "sigma2": 0x0100, "conv_thresh": 0,
        "bounds": {"exceeded": True},
        "channels": [
            Channel(GAIN, 2.0, 0.3, 20, 501),
            Channel(GAIN, 40.0, 30.0, 15, 502, bounds={"exceeded": True, "measure_min": 0x10000}),
            Channel(GAIN, -12.99, -1.05, 20, 1201, bounds={"exceeded": False}),
        ],
    },
    {
        "name": "ripple",
        "purpose": "Gain ripple, a Y column loss and up to 15 rad of dispersion, so that "
                   "the Gram determinant, and with it the reciprocal's mantissa, differs in "
                   "almost every bin. The pass 1 sums S2 lie between 2^35 and 2^39 in "
                   "magnitude. Set 6 fades by 40 dB, with SIGMA2 1, so that its determinant "
                   "exponents run from 1 to 29. Set 7 fades by 25 dB and has coefficient parts "
                   "that round up to 2048 before they saturate.",
        "noise_sel": 1, "sigma2": 0x0001, "conv_thresh": 0x1000,
        "bounds": {"model_edge": 0.02, "span": 0.02, "evm": -20.0},
        "channels": [
            Channel(1100, 2.0, 12.0, 30, 701, ripple=(0.25, 2.3, 0.4), loss=(1.0, 0.75)),
            Channel(1100, -3.0, -9.0, 28, 702, ripple=(0.2, 4.0, 1.9), loss=(0.75, 1.0)),
            Channel(1050, 1.5, 6.0, 26, 703, ripple=(0.3, 1.2, -1.0), loss=(0.9, 0.7)),
            Channel(1150, -1.0, 15.0, 32, 704, ripple=(0.2, 3.1, 2.5), loss=(0.8, 0.95)),
            Channel(1100, 4.5, -14.0, 30, 705, ripple=(0.25, 0.7, 0.0), loss=(1.0, 0.8)),
            Channel(1000, -5.0, 4.0, 27, 706, ripple=(0.3, 5.5, -2.2), loss=(0.85, 0.85)),
            Channel(700, 1.0, 0.5, 40, 811, ripple=(0.98, 1.5, 0.3), loss=(1.0, 0.05),
                    bounds={"exponents": (1, 29)}),
            Channel(700, 2.66, 0.6, 40, 901, ripple=(0.9, 2.3, 2.4), loss=(1.0, 0.16),
                    bounds={"carries_min": 1}),
        ],
    },
    {
        "name": "rounding",
        "purpose": "Moderate channels whose pass 1 products lie close to the rounding point "
                   "of a correction, so that the lowest Booth digit of a fit constant decides "
                   "the rounding: S1 C11 within ``|S1|`` in sets 0 to 2, S0 C20 within ``|S0|`` in "
                   "sets 3 and 4, and S0 C00 within ``16 |S0|`` in set 5. The channels were found "
                   "by a search over random delays, dispersions and seeds. Sets 3 and 4 carry "
                   "about 9 samples of delay, where the smoother's gain limits the EVM.",
        "noise_sel": 3, "sigma2": 0x0100, "conv_thresh": 0x1000,
        "bounds": {},
        "channels": [
            Channel(GAIN, -3.09, -1.44, 25, 88380, bounds={"evm": -20.0, "near_c11": 1}),
            Channel(GAIN, 5.98, -0.64, 25, 61495, bounds={"evm": -20.0, "near_c11": 1}),
            Channel(GAIN, -5.79, 0.83, 25, 43772, bounds={"evm": -20.0, "near_c11": 1}),
            Channel(GAIN, -8.92, 3.88, 25, 250023, bounds={"evm": -12.0, "model_edge": 0.02, "near_c20": 1}),
            Channel(GAIN, 8.48, -7.7, 25, 263484, bounds={"evm": -12.0, "model_edge": 0.02, "near_c20": 1}),
            Channel(GAIN, 1.12, -7.76, 25, 227186, bounds={"evm": -20.0, "near_c00": 1}),
        ],
    },
    {
        "name": "full_scale",
        "purpose": "A channel at about four times full scale with SIGMA2 at its largest, so "
                   "that the Gram determinant reaches 2^35.",
        "noise_sel": 4, "sigma2": 0xFFFF, "conv_thresh": 0x1000,
        "bounds": {"exponents": (33, 35), "clipped_min": 0.3},
        "channels": [
            Channel(5000, 1.0, 0.5, 30, 801, drift=0.5),
        ],
    },
    {
        "name": "taps_2",
        "purpose": "A moderate channel with tap set 2, which no other case uses.",
        "noise_sel": 2, "sigma2": 0x0100, "conv_thresh": 0x1000,
        "bounds": {"evm": -20.0},
        "channels": [Channel(GAIN, 3.0, 1.0, 24, 1301)],
    },
    {
        "name": "taps_5",
        "purpose": "A noisy channel with tap set 5, which no other case uses, and SIGMA2 "
                   "matched to the noise.",
        "noise_sel": 5, "sigma2": sigma2_for(12), "conv_thresh": 0x1000,
        "bounds": {"evm": -14.0, "sigma2_flip": (5, 900)},
        "channels": [Channel(GAIN, -2.5, -0.8, 12, 1302)],
    },
    {
        "name": "extreme",
        "purpose": "Inputs three times full scale that clip, then an all-zero channel whose "
                   "Gram determinant clamps to 1 (SIGMA2 0) in every bin.",
        "noise_sel": 0, "sigma2": 0, "conv_thresh": 0x1000,
        "bounds": {},
        "channels": [
            Channel(3.0 * GAIN, -3.0, 1.0, None, 601, drift=3.0, bounds={"clipped_min": 0.2}),
            Channel(0.0, 0.0, 0.0, None, 602, bounds={"zero_coef": True, "det_clamp": BINS_ALL,
                                                      "cordic_zero": 128}),
        ],
    },
]

# Reciprocal digit case
# The channel and SIGMA2 were found by a search over random channels with gain ripple for
# bins with M = 0x8ea3 whose word the last quotient digit decides.
CASES.append({
    "name": "reciprocal",
    "purpose": "A channel with gain ripple whose bins 90 and 876 have the reciprocal "
               "mantissa M = 0x8ea3, the only one for which the low bit of 11 M decides a "
               "quotient digit of the second step unit. In both bins the last digit of "
               "Q = 0xe5ba decides the rounding of a coefficient part.",
    "noise_sel": 3, "sigma2": 0x02b5, "conv_thresh": 0x1000,
    "bounds": {"evm": -20.0, "late_digits_min": 2},
    "channels": [Channel(900, -4.88, -2.33, 30, 31, ripple=(0.2, 2.9, 0.0), loss=(1.0, 0.74))],
})

# the determinant figures need the SIGMA2 of the channel's case
for case in CASES:
    for channel in case["channels"]:
        channel.sigma2 = case["sigma2"]

BOUND_TEXT = {
    "evm": "EVM at most %g dB",
    "model_edge": "model edge error at most %g rad",
    "span": "span error at most %g rad",
    "pilot_edge": "edge pilot error at most %g rad",
    "exceeded": "CONV_EXCEEDED %s",
    "measure_min": "m at least %d",
    "clipped_min": "clipped inputs at least %g",
    "zero_coef": "all coefficients zero %s",
    "det_clamp": "det clamps in %d bins",
    "cordic_zero": "CORDIC input (0, 0) at %d pilots",
    "near_c11": "dc1 product within ``|S1|`` of its rounding point in at least %d pass",
    "near_c20": "dc2 product within ``|S0|`` of its rounding point in at least %d pass",
    "near_c00": "dc0 product within ``16 |S0|`` of its rounding point in at least %d pass",
    "exponents": "determinant exponents reach %d and %d",
    "carries_min": "coefficient parts that round up to 2048 and saturate, at least %d",
    "sigma2_flip": "bins whose word changes with SIGMA2 bit %d flipped, at least %d",
    "late_digits_min": "words that change when 11 M loses its low bit in the last two quotient digits, at least %d",
}


def set_bounds(case, channel):
    return channel.bounds if channel.bounds else case["bounds"]


def evaluate(bounds, values, result, events, beats):
    """Compare one set's figures with its bounds; a missing figure fails."""
    outcomes = []
    for name, bound in sorted(bounds.items()):
        text = BOUND_TEXT[name] % bound
        if name in ("evm", "model_edge", "span", "pilot_edge"):
            figure = values.get(name)
            passed = figure is not None and figure <= bound
        elif name == "exceeded":
            figure = bool(result["exceeded"])
            passed = figure == bound
        elif name == "measure_min":
            figure = result["measure"]
            passed = figure >= bound
        elif name in NEAR_HALF:
            figure = near_half(result, *NEAR_HALF[name])
            passed = figure >= bound
        elif name == "carries_min":
            figure = values["carries"]
            passed = figure >= bound
        elif name == "sigma2_flip":
            figure = flipped_bins(result, values["sigma2"], bound[0])
            passed = figure >= bound[1]
        elif name == "late_digits_min":
            figure = late_digit_words(result, values["sigma2"])
            passed = figure >= bound
        elif name == "exponents":
            figure = values["exponents"]
            passed = figure[0] <= bound[0] and figure[1] >= bound[1]
        elif name == "clipped_min":
            figure = clipped_fraction(beats)
            passed = figure >= bound
        elif name == "zero_coef":
            figure = all(word == 0 for word in result["coef"])
            passed = figure == bound
        else:
            figure = events[name]
            passed = figure == bound
        outcomes.append((passed, text, figure))
    return outcomes


def format_value(figure):
    if isinstance(figure, tuple):
        return "%d to %d" % figure
    if isinstance(figure, float):
        return "%.4g" % figure
    return str(figure)


# corrections that a small change of one constant moves: index of the correction, constant, change
NEAR_HALF = {"near_c11": (1, "FIT_C11", -1), "near_c20": (2, "FIT_C20", -1), "near_c00": (0, "FIT_C00", -16)}


def corrections(sums, constants):
    s0, s1, s2 = sums
    return ((s0 * constants["FIT_C00"] - s2 * constants["FIT_C02"] + (1 << 39)) >> 40,
            (s1 * constants["FIT_C11"] + (1 << 39)) >> 40,
            (s2 * constants["FIT_C22"] - s0 * constants["FIT_C20"] + (1 << 39)) >> 40)


def near_half(result, index, name, change):
    """Passes whose correction changes its rounding when one constant moves by a step."""
    constants = {key: getattr(model, key) for key in ("FIT_C00", "FIT_C02", "FIT_C11", "FIT_C22", "FIT_C20")}
    moved = dict(constants)
    moved[name] += change
    count = 0
    for number in range(4):
        sums = result["fit"]["passes"][number]["sums"]
        count += int(corrections(sums, constants)[index] != corrections(sums, moved)[index])
    return count


def lane_figures(result, sigma2):
    """Lowest and highest determinant exponent over the bins, and the coefficient parts
    whose rounding carries them to 2048 just before they saturate."""
    pilots = result["feeder"]["pilots"]
    exponents = []
    carries = 0
    for b in range(model.BINS):
        lane = model.lane_bin(pilots[b >> 3], pilots[(b >> 3) + 1] if b < 1016 else None, b & 7, sigma2)
        exponents.append(lane["e"])
        if lane["t"] >= 1:
            carries += sum(1 for value in lane["Vr"] for part in value
                           if (part * lane["Q"]) >> (lane["t"] - 1) == 4095)
    return (min(exponents), max(exponents)), carries


def flipped_bins(result, sigma2, bit):
    """Bins whose coefficient word changes when one bit of SIGMA2 is flipped."""
    flipped = model.lanes(result["feeder"]["pilots"], sigma2 ^ (1 << bit))
    return sum(1 for word, other in zip(result["coef"], flipped) if word != other)


def quotient_digits(m, late_multiples):
    """floor(2^31 / M) by four radix-16 digits from the remainder 2^15, as the lane forms it.

    The first two digits compare against k M and the last two against late_multiples[k],
    so a fault in the multiples of the second step unit can be planted.
    """
    if m == 1 << 15:
        return 1 << 16
    remainder = 1 << 15
    quotient = 0
    for step in range(4):
        multiples = late_multiples if step >= 2 else {k: k * m for k in range(1, 16)}
        digit = max([k for k in range(1, 16) if 16 * remainder >= multiples[k]], default=0)
        remainder = 16 * remainder - (multiples[digit] if digit else 0)
        quotient = 16 * quotient + digit
    return quotient


def coefficient_parts(lane, q):
    """The lane's coefficient parts from its Vr and exponent with another quotient."""
    t = lane["t"]
    parts = []
    for value in lane["Vr"]:
        for part in value:
            if t >= 1:
                parts.append(model.sat((part * q + (1 << (t - 1))) >> t, 12))
            else:
                parts.append(model.sat(part * q * (1 << -t), 12))
    return parts


def late_digit_words(result, sigma2):
    """Bins whose word changes when 11 M loses its low bit in the last two quotient digits."""
    pilots = result["feeder"]["pilots"]
    count = 0
    for b in range(model.BINS):
        lane = model.lane_bin(pilots[b >> 3], pilots[(b >> 3) + 1] if b < 1016 else None, b & 7, sigma2)
        exact = {k: k * lane["M"] for k in range(1, 16)}
        if quotient_digits(lane["M"], exact) != lane["Q"]:
            raise ValueError("digit recurrence gives another quotient than the model for M = %d" % lane["M"])
        late = dict(exact)
        late[11] &= ~1
        faulty = quotient_digits(lane["M"], late)
        words = [part for value in lane["w"] for part in value]
        count += int(coefficient_parts(lane, faulty) != words)
    return count


def clipped_fraction(beats):
    clipped = 0
    for word in beats:
        clipped += sum(1 for value in model.unpack(word, 12, 8) if value in (-2048, 2047))
    return clipped / (8.0 * len(beats))


def case_by_name(name):
    for case in CASES:
        if case["name"] == name:
            return case
    raise KeyError(name)


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def run_channel(case, channel, **fault):
    x_beats, y_beats = pilot_beats(channel)
    events = collections.Counter()
    result = model.run_set(x_beats, y_beats, case["noise_sel"], case["sigma2"], case["conv_thresh"],
                           events=events, **fault)
    return x_beats + y_beats, result, events


def generate_case(case, directory):
    os.makedirs(directory, exist_ok=True)
    settings = [model.hex_text(case["noise_sel"], 1), model.hex_text(case["sigma2"], 4),
                model.hex_text(case["conv_thresh"], 8)]
    pilots, models, statuses, coefficients = [], [], [], []
    report = []
    for number, channel in enumerate(case["channels"]):
        beats, result, events = run_channel(case, channel)
        pilots += [model.hex_text(word, 24) for word in beats]
        models.append(model.hex_text(result["model_data"], 18))
        statuses.append(model.hex_text(int(result["exceeded"]), 1) + model.hex_text(result["measure"], 8))
        coefficients += [model.hex_text(word, 24) for word in result["coef"]]
        values = figures(channel, result)
        print("  %s set %d: model %s, m %d, exceeded %d" % (
            case["name"], number, result["fit"]["model"], result["measure"], result["exceeded"]))
        print("    " + format_figures(values))
        for passed, text, figure in evaluate(set_bounds(case, channel), values, result, events, beats):
            print("    bound %s: %s (%s)" % (text, "met" if passed else "NOT MET", format_value(figure)))
            report.append((number, (passed, text, figure)))
    write_lines(os.path.join(directory, "settings.hex"), settings)
    write_lines(os.path.join(directory, "pilots.hex"), pilots)
    write_lines(os.path.join(directory, "model.hex"), models)
    write_lines(os.path.join(directory, "status.hex"), statuses)
    write_lines(os.path.join(directory, "coef.hex"), coefficients)
    return report


README_HEAD = """\
Testbench cases
===============

Each folder here is one case of the top-level testbench: the settings, the pilot
beats of one or more pairs, and the outputs that the reference model gives for them.
The folders and this file are generated by ``model/gen_cases.py`` from simulated
channels and must not be edited by hand. You regenerate all of them with::

    python3 model/gen_cases.py

and check the model against the channels that made them with::

    python3 model/check_model.py

Files
-----

Every file is hex, one value per line, fixed width, lowercase, without prefixes.

.. list-table::
   :header-rows: 1

   * - File
     - Lines
     - Contents
   * - ``settings.hex``
     - 3
     - ``NOISE_SEL`` (1 digit), ``SIGMA2`` (4 digits), ``CONV_THRESH`` (8 digits)
   * - ``pilots.hex``
     - 128 a pair
     - ``pil_data`` (24 digits) of the X symbol's 64 beats, then of the Y symbol's 64 beats
   * - ``model.hex``
     - 1 a pair
     - ``model_data`` (18 digits)
   * - ``status.hex``
     - 1 a pair
     - ``CONV_EXCEEDED`` (1 digit), then the measure m (8 digits)
   * - ``coef.hex``
     - 1,024 a pair
     - ``coef_data`` (24 digits) of bins 0 to 1,023

Channels
--------

The channel of a pair is H(b) = g exp(j phi(b)) U(b) at bin b, with
phi(b) = phi0 + 2 pi tau b / 1024 + delta ((b - 508) / 508)^2, so tau is the delay in
samples and delta the dispersion phase at the band edge. U(b) is a polarization rotation
with determinant 1 whose three angles turn linearly across the band. The X symbol
receives H(8p) [s_p, 0] and the Y symbol H(8p) [0, s_p], plus complex Gaussian noise at
the SNR g^2 over the noise power of one received value. Received values are rounded and
clipped to 12 bits. At g = 1300 the LS entries sit near 2^11 and the smoothed entries
near 2^13.

Some channels also vary in magnitude, so that the Gram determinant differs from bin to
bin. A ripple of depth r over n periods scales H(b) by 1 + r cos(2 pi n b / 1024 + offset),
and a Y column gain from y0 to y1 scales the Y column linearly across the band. The table
gives them as "ripple r x n" and "y y0 to y1".

Cases
-----

.. list-table::
   :header-rows: 1

   * - Case
     - Pairs
     - Settings
     - Channels (tau, delta, SNR, g)
     - Purpose
"""

README_FIGURES = """
Figures and bounds
------------------

``model/check_model.py`` runs the model on every pair and compares it with the channel:

- model edge error: the fitted phase against phi at pilots 0 and 127, modulo half a
  turn because the fit observes 2 phi
- span error: the fitted phase change from pilot 0 to pilot 127 against that of phi,
  without wrapping
- edge pilot error: half the phase of the smoothed determinant against phi at pilots
  0 to 3 and 124 to 127
- EVM: the mean over bins of the squared Frobenius norm of W H(b) exp(-j phi_fit(b)) 8 / 2^23 - I,
  over 2, where W is the bin's coefficient word and 8 H is the channel in smoothed-bank units

Each set must meet its bounds below. The figures are those of the generation run that
made the committed files, and ``model/check_model.py`` prints them again.

.. list-table::
   :header-rows: 1

   * - Case
     - Set
     - Bound
     - Figure
"""

README_TAIL = """
Weaknesses seen in these cases
------------------------------

The smoother filters the LS estimates before the phase model is removed, so a delay of
tau samples scales every smoothed entry by sum(t_i cos(2 pi tau i / 128)) / 1024 over the
taps. At ``NOISE_SEL`` 3 this is 0.92 at tau = 6 and 0.59 at tau = 15, and at
``NOISE_SEL`` 7 it is 0.89 at tau = 4 and 0.05 at tau = 15. The coefficients grow by the
inverse, which limits the EVM of ``workload`` set 2 and of ``edge_phase``. The cases keep
tau at 6.25 or less for that reason, except in ``no_converge``.

The pass 1 correction dc0 wraps at half a turn of phi, as c0 itself does. A saturating
correction, as first specified, left ``no_converge`` set 2 (tau = -12.99, inside the
supported range) with c2 = 120511 where the channel has about -44500, and with
m = 2825153. With the wrapping correction the same set converges.
"""


def shape_text(channel):
    text = ""
    if channel.ripple is not None:
        text += ", ripple %g x %g" % channel.ripple[:2]
    if channel.loss is not None:
        text += ", y %g to %g" % channel.loss
    return text


def write_readme(reports, path):
    lines = [README_HEAD.rstrip("\n")]
    for case in CASES:
        channels = "; ".join("%g, %g, %s, %g%s" % (
            channel.delay, channel.dispersion,
            "no noise" if channel.snr_db is None else "%g dB" % channel.snr_db, channel.gain,
            shape_text(channel))
            for channel in case["channels"])
        settings = "%d, 0x%04x, 0x%08x" % (case["noise_sel"], case["sigma2"], case["conv_thresh"])
        lines += ["   * - ``%s``" % case["name"], "     - %d" % len(case["channels"]),
                  "     - %s" % settings, "     - %s" % channels, "     - %s" % case["purpose"]]
    lines.append(README_FIGURES.rstrip("\n"))
    for case in CASES:
        for number, (passed, text, figure) in reports.get(case["name"], []):
            unit = {"EVM": " dB", "mode": " rad", "span": " rad", "edge ": " rad"}
            suffix = next((value for key, value in unit.items() if text.startswith(key)), "")
            lines += ["   * - ``%s``" % case["name"], "     - %d" % number, "     - %s" % text,
                      "     - %s%s%s" % (format_value(figure), suffix, "" if passed else " (not met)")]
    lines.append(README_TAIL.rstrip("\n"))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main(argv):
    parser = argparse.ArgumentParser(description="Generate the testbench's cases")
    parser.add_argument("--out", default=CASES_DIR)
    arguments = parser.parse_args(argv)
    names = [case["name"] for case in CASES]
    reports = {}
    for name in names:
        case = case_by_name(name)
        print("case %s: %d pairs" % (name, len(case["channels"])))
        reports[name] = generate_case(case, os.path.join(arguments.out, name))
    write_readme(reports, os.path.join(arguments.out, "README.rst"))
    unmet = sum(1 for report in reports.values() for _, (passed, _, _) in report if not passed)
    print("generated %d cases in %s, %d bounds not met" % (len(names), arguments.out, unmet))
    return 1 if unmet else 0
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
