# Baroda-CEI reference model

import argparse
import collections
import math
import os
import random
import sys

PILOTS = 128
BEATS = 64
BINS = 1024

TAPS = [
    (1024, 0, 0, 0, 0),
    (584, 210, 10, 0, 0),
    (408, 248, 55, 5, 0),
    (294, 226, 105, 29, 5),
    (230, 197, 124, 57, 19),
    (186, 170, 128, 80, 41),
    (158, 148, 126, 95, 64),
    (134, 130, 120, 106, 89),
]

ANGLES = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0]

FIT_C00 = 2474152882191
FIT_C02 = 251719695
FIT_C11 = 201338881
FIT_C22 = 11800081
FIT_C20 = 64440241921

CORDIC_START = 19898


# Integer arithmetic

def sat(value, bits, events=None, name=None):
    top = (1 << (bits - 1)) - 1
    if value > top or value < -top - 1:
        if events is not None:
            events[name] += 1
        return top if value > top else -top - 1
    return value


def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) % (1 << bits)) - half


def field(value, bits):
    return value & ((1 << bits) - 1)


def signed(value, bits):
    return wrap(value & ((1 << bits) - 1), bits)


def pack(values, bits):
    word = 0
    for index, value in enumerate(values):
        word |= field(value, bits) << (index * bits)
    return word


def unpack(word, bits, count):
    return [signed(word >> (index * bits), bits) for index in range(count)]


def pack_complex(values, bits):
    flat = []
    for re, im in values:
        flat += [re, im]
    return pack(flat, bits)


def unpack_complex(word, bits, count):
    flat = unpack(word, bits, 2 * count)
    return [(flat[2 * index], flat[2 * index + 1]) for index in range(count)]


def hex_text(value, digits):
    return format(field(value, 4 * digits), "0%dx" % digits)


def complex_mul(left, right):
    return (left[0] * right[0] - left[1] * right[1], left[0] * right[1] + left[1] * right[0])


def conj(value):
    return (value[0], -value[1])


# Pilots

def prbs_pilots():
    state = 0x7F
    bits = []
    for _ in range(2 * PILOTS):
        new = ((state >> 6) ^ (state >> 5)) & 1
        state = ((state << 1) | new) & 0x7F
        bits.append(new)
    return [(1 - 2 * bits[2 * p], 1 - 2 * bits[2 * p + 1]) for p in range(PILOTS)]


PILOT_SYMBOLS = prbs_pilots()


def pilot_position(p):
    return 2 * p - 127


# Ingest

def ls_entry(received, pilot):
    r_re, r_im = received
    a, q = PILOT_SYMBOLS[pilot]
    return (r_re * a + r_im * q, r_im * a - r_re * q)


def ingest_ls(data, beat, column=0):
    """One beat's raw_wdata[j], j = 2 row + parity, with their banks 4 column + j."""
    entries = []
    for row in range(2):
        for tone in range(2):
            base = 48 * tone + 24 * row
            received = (signed(data >> base, 12), signed(data >> (base + 12), 12))
            entries.append(ls_entry(received, 2 * beat + tone))
    banks = [4 * column + j for j in range(4)]
    return banks, entries


def raw_word(entries):
    return pack_complex(entries, 14)


def ingest_pair(x_beats, y_beats):
    raw = [[None] * BEATS for _ in range(8)]
    for column, beats in enumerate((x_beats, y_beats)):
        for beat, data in enumerate(beats):
            banks, entries = ingest_ls(data, beat, column)
            for bank, entry in zip(banks, entries):
                raw[bank][beat] = entry
    return raw


def raw_entries(raw):
    """Per matrix entry in stream order H_xx, H_yx, H_xy, H_yy, the 128 LS values."""
    entries = []
    for column in range(2):
        for row in range(2):
            entries.append([raw[4 * column + 2 * row + p % 2][p // 2] for p in range(PILOTS)])
    return entries


# Smoother

def smooth_values(values, noise_sel, events=None, reflection="odd"):
    taps = TAPS[noise_sel]
    extended = {}
    for q in range(PILOTS):
        extended[q] = values[q]
    for q in range(-4, 0):
        extended[q] = 2 * values[0] - values[-q]
    for q in range(PILOTS, PILOTS + 4):
        extended[q] = 2 * values[PILOTS - 1] - values[254 - q]

    # mirror extension is the fault that check_model plants
    if reflection == "mirror":
        for q in range(-4, 0):
            extended[q] = values[-q]
        for q in range(PILOTS, PILOTS + 4):
            extended[q] = values[254 - q]

    output = []
    for p in range(PILOTS):
        acc = taps[0] * extended[p]
        for i in range(1, 5):
            acc += taps[i] * (extended[p + i] + extended[p - i])
        output.append(sat((acc + 128) >> 8, 16, events, "smoother_sat"))
    return output


def smooth(entries, noise_sel, events=None, reflection="odd"):
    """Smooth the four entries; return entries, bank words and the pilot-major stream."""
    smoothed = []
    for values in entries:
        re = smooth_values([value[0] for value in values], noise_sel, events, reflection)
        im = smooth_values([value[1] for value in values], noise_sel, events, reflection)
        smoothed.append(list(zip(re, im)))
    bank0 = [pack_complex([smoothed[0][p], smoothed[1][p]], 16) for p in range(PILOTS)]
    bank1 = [pack_complex([smoothed[2][p], smoothed[3][p]], 16) for p in range(PILOTS)]
    stream = []
    for p in range(PILOTS):
        for index in range(4):
            stream.append(pack_complex([smoothed[index][p]], 16))
    return {"entries": smoothed, "bank0": bank0, "bank1": bank1, "stream": stream}


def smoothed_from_banks(bank0, bank1):
    entries = [[], [], [], []]
    for p in range(PILOTS):
        xx, yx = unpack_complex(bank0[p], 16, 2)
        xy, yy = unpack_complex(bank1[p], 16, 2)
        for index, value in enumerate((xx, yx, xy, yy)):
            entries[index].append(value)
    return entries


# CORDIC

def cordic_vector(x, y):
    if x < 0:
        x, y, z = -x, -y, 32768
    else:
        z = 0
    for i in range(16):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ANGLES[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ANGLES[i]
    return z % 65536


def cordic_rotate(alpha, events=None):
    if 16384 <= alpha < 49152:
        z, flip = alpha - 32768, True
    else:
        z, flip = wrap(alpha, 16), False
    x, y = CORDIC_START, 0
    for i in range(16):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - ANGLES[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + ANGLES[i]
    if flip:
        x, y = -x, -y
    return sat(x, 16, events, "phasor_sat"), sat(y, 16, events, "phasor_sat")


# Phase model

def model_phase(model, k):
    c0, c1, c2 = model
    return (c0 * 256 + c1 * k * 256 + c2 * k * k) % (1 << 32)


def phi16(model, k):
    return ((model_phase(model, k) + 32768) >> 16) % 65536


def model_word(model):
    return pack(list(model), 24)


# Phase fit

def determinant(xx, yx, xy, yy):
    left = complex_mul(xx, yy)
    right = complex_mul(xy, yx)
    return (left[0] - right[0], left[1] - right[1])


def normalize(det):
    high = (abs(det[0]) | abs(det[1])).bit_length() - 1
    shift = max(0, high - 15)
    return det[0] >> shift, det[1] >> shift, shift


def fit(smoothed, conv_thresh=0, unwrap=True, events=None):
    """Four passes from the zero model; smoothed is four entry lists H_xx, H_yx, H_xy, H_yy."""
    dets = [determinant(*(smoothed[index][p] for index in range(4))) for p in range(PILOTS)]
    vectors = [normalize(det) for det in dets]
    angles = [cordic_vector(x, y) for x, y, _ in vectors]
    if events is not None:
        events["cordic_zero"] += sum(1 for x, y, _ in vectors if x == 0 and y == 0)

    model = (0, 0, 0)
    passes = []
    for number in range(4):
        thetas = [wrap(angles[p] - 2 * phi16(model, pilot_position(p)), 16) for p in range(PILOTS)]

        # unwrap pass 1 only
        if number == 0 and unwrap:
            residuals = [thetas[0]]
            for p in range(1, PILOTS):
                residuals.append(residuals[-1] + wrap(thetas[p] - thetas[p - 1], 16))
        else:
            residuals = list(thetas)
        assert all(-(1 << 23) <= u < (1 << 23) for u in residuals)

        # sums
        s0 = sum(residuals)
        s1 = sum(u * pilot_position(p) for p, u in enumerate(residuals))
        s2 = sum(u * pilot_position(p) ** 2 for p, u in enumerate(residuals))

        # correction
        dc0_full = (s0 * FIT_C00 - s2 * FIT_C02 + (1 << 39)) >> 40
        dc0 = wrap(dc0_full, 24)
        if events is not None and dc0 != dc0_full:
            events["dc0_wrap"] += 1
        dc1 = sat((s1 * FIT_C11 + (1 << 39)) >> 40, 24, events, "dc_sat")
        dc2 = sat((s2 * FIT_C22 - s0 * FIT_C20 + (1 << 39)) >> 40, 24, events, "dc_sat")
        c0, c1, c2 = model
        if events is not None and wrap(c0 + dc0, 24) != c0 + dc0:
            events["c0_wrap_up" if c0 + dc0 > 0 else "c0_wrap_down"] += 1
        model = (wrap(c0 + dc0, 24), sat(c1 + dc1, 24, events, "c_sat"), sat(c2 + dc2, 24, events, "c_sat"))
        passes.append({
            "theta": thetas, "residual": residuals, "sums": (s0, s1, s2),
            "correction": (dc0, dc1, dc2), "model": model,
        })

    dc0, dc1, dc2 = passes[-1]["correction"]
    measure = abs(dc0) + 128 * abs(dc1) + 64 * abs(dc2)
    exceeded = measure > conv_thresh
    return {
        "det": dets, "vector": vectors, "angle": angles, "passes": passes, "model": model,
        "measure": measure, "exceeded": exceeded, "model_data": model_word(model),
    }


# Pilot feeder

def derotate(entry, cos, sin, events=None):
    h_re, h_im = entry
    p_re = sat((h_re * cos - h_im * sin + (1 << 14)) >> 15, 16, events, "feeder_sat")
    p_im = sat((h_re * sin + h_im * cos + (1 << 14)) >> 15, 16, events, "feeder_sat")
    return (p_re, p_im)


def feeder(smoothed, model, events=None):
    """Derotated pilot matrices (a, b, c, d) = (H_xx, H_xy, H_yx, H_yy) and pilot_data words."""
    pilots = []
    words = []
    phasors = []
    alphas = []
    for p in range(PILOTS):
        alpha = (-phi16(model, pilot_position(p))) % 65536
        cos, sin = cordic_rotate(alpha, events)
        matrix = [derotate(smoothed[index][p], cos, sin, events) for index in (0, 2, 1, 3)]
        alphas.append(alpha)
        phasors.append((cos, sin))
        pilots.append(matrix)
        words.append(pack_complex(matrix, 16))
    return {"pilots": pilots, "pilot_data": words, "phasor": phasors, "alpha": alphas}


# Bin lane

def lane_bin(pilot, next_pilot, f, sigma2, events=None):
    """One bin from pilot p and p+1 (next_pilot None for p = 127) as (a, b, c, d) lists."""
    if next_pilot is None:
        residual = list(pilot)
    else:
        residual = []
        for here, there in zip(pilot, next_pilot):
            residual.append(tuple(here[i] + (((there[i] - here[i]) * f) >> 3) for i in range(2)))
    a, b, c, d = residual

    # gram matrix
    g11 = ((a[0] ** 2 + a[1] ** 2 + c[0] ** 2 + c[1] ** 2) >> 12) + sigma2
    g22 = ((b[0] ** 2 + b[1] ** 2 + d[0] ** 2 + d[1] ** 2) >> 12) + sigma2
    cross = complex_mul(conj(a), b)
    cross2 = complex_mul(conj(c), d)
    g12 = ((cross[0] + cross2[0]) >> 12, (cross[1] + cross2[1]) >> 12)
    det_raw = g11 * g22 - (g12[0] ** 2 + g12[1] ** 2)
    det = max(det_raw, 1)
    if events is not None and det_raw < 1:
        events["det_clamp"] += 1

    # adjugate product
    def scaled(gain, left, g, right):
        product = complex_mul(g, conj(right))
        return (gain * left[0] - product[0], -gain * left[1] - product[1])

    g21 = conj(g12)
    adjugate = [
        scaled(g22, a, g12, b),
        scaled(g22, c, g12, d),
        scaled(g11, b, g21, a),
        scaled(g11, d, g21, c),
    ]
    reduced = [(v[0] >> 12, v[1] >> 12) for v in adjugate]
    if events is not None and det_raw < 1 and any(part for value in reduced for part in value):
        events["det_clamp_nonzero"] += 1

    # reciprocal
    e = det.bit_length() - 1
    m = det >> (e - 15) if e >= 15 else det << (15 - e)
    q = (1 << 31) // m
    t = e - 7
    if events is not None and t <= 0:
        events["t_nonpositive"] += 1

    # coefficients
    coefficients = []
    for value in reduced:
        parts = []
        for part in value:
            if t >= 1:
                parts.append(sat((part * q + (1 << (t - 1))) >> t, 12, events, "coef_sat"))
            else:
                parts.append(sat(part * q * (1 << -t), 12, events, "coef_sat"))
        coefficients.append(tuple(parts))

    return {
        "R": residual, "g11": g11, "g22": g22, "g12": g12, "det_raw": det_raw, "det": det,
        "e": e, "M": m, "Q": q, "t": t, "V": adjugate, "Vr": reduced,
        "w": coefficients, "coef": pack_complex(coefficients, 12),
    }


def lanes(pilots, sigma2, events=None):
    words = []
    for bin_index in range(BINS):
        p, f = bin_index >> 3, bin_index & 7
        next_pilot = pilots[p + 1] if p < PILOTS - 1 else None
        words.append(lane_bin(pilots[p], next_pilot, f, sigma2, events)["coef"])
    return words


# Whole set

def run_set(x_beats, y_beats, noise_sel, sigma2, conv_thresh, unwrap=True, reflection="odd", events=None,
            eco=False):
    """All outputs of one set from the pil_data of its X and Y symbols.

    With eco set, a set whose measure exceeds conv_thresh is suppressed: its lanes still
    compute "coef" for the bank that is not active, but "east" is empty and "model_valid"
    is false.
    """
    raw = ingest_pair(x_beats, y_beats)
    entries = raw_entries(raw)
    smoothed = smooth(entries, noise_sel, events, reflection)
    fitted = fit(smoothed["entries"], conv_thresh, unwrap, events)
    fed = feeder(smoothed["entries"], fitted["model"], events)
    coefficients = lanes(fed["pilots"], sigma2, events)
    suppressed = eco and fitted["exceeded"]
    return {
        "raw": raw, "entries": entries, "smoothed": smoothed, "fit": fitted, "feeder": fed,
        "coef": coefficients, "model_data": fitted["model_data"], "measure": fitted["measure"],
        "exceeded": fitted["exceeded"], "suppressed": suppressed, "model_valid": not suppressed,
        "east": [] if suppressed else list(coefficients),
    }


# Set sequence

class Sequence:
    """Active set and core status over consecutive sets, in the base or the ECO revision."""

    def __init__(self, eco=False):
        self.eco = eco
        self.core_reset()

    def core_reset(self):
        self.active = None
        self.active_valid = False
        self.exceeded = False
        self.suppressed = False
        self.sets = 0
        self.measure = 0
        self.model_data = 0

    # end of a set: commit it, or suppress it in the ECO revision
    def complete(self, result):
        self.sets = (self.sets + 1) % (1 << 16)
        self.exceeded = bool(result["exceeded"])
        self.measure = result["measure"]
        self.model_data = result["model_data"]
        if self.eco and result["exceeded"]:
            self.suppressed = True
            return {"model_valid": False, "east": []}
        self.active = list(result["coef"])
        self.active_valid = True
        return {"model_valid": True, "east": list(result["coef"])}

    # W1C write to STATUS, bit 13 with byte strobe 1
    def clear_suppressed(self):
        self.suppressed = False

    def status(self):
        """STATUS bits that the sequence fixes: ACTIVE_VALID, CONV_EXCEEDED and CONV_SUPPRESSED."""
        return int(self.active_valid) | int(self.exceeded) << 3 | int(self.suppressed) << 13

    def replay(self):
        """Words of a replay, or None while no set has been committed since the core reset."""
        return list(self.active) if self.active_valid else None


# Unit vector stimulus

def random_beat(rng, style):
    values = []
    for _ in range(8):
        if style == "low":
            values.append(-2048)
        elif style == "high":
            values.append(2047)
        elif style == "zero":
            values.append(0)
        elif style == "corner":
            values.append(rng.choice((-2048, -2047, -1, 0, 1, 2047)))
        else:
            values.append(rng.randint(-2048, 2047))
    return pack(values, 12)


def random_complex(rng, bits, scale_bits=None):
    top = 1 << ((scale_bits if scale_bits else bits) - 1)
    low, high = max(-top, -(1 << (bits - 1))), min(top - 1, (1 << (bits - 1)) - 1)
    return (rng.randint(low, high), rng.randint(low, high))


def channel_entries(rng, amplitude, delay, bits, spread=0.05, constant=0.0, curve=0.0):
    """Four entry lists of a rotating channel with a phase ramp (floats for stimulus only)."""
    angle = rng.uniform(0, 2 * math.pi)
    entries = [[], [], [], []]
    top = (1 << (bits - 1)) - 1
    for p in range(PILOTS):
        k = pilot_position(p)
        theta = angle + 0.01 * k
        phase = constant + 2 * math.pi * delay * 8 * p / 1024 + curve * k * k
        rotation = [[math.cos(theta), -math.sin(theta)], [math.sin(theta), math.cos(theta)]]
        for index, (row, column) in enumerate(((0, 0), (1, 0), (0, 1), (1, 1))):
            value = amplitude * rotation[row][column]
            re = value * math.cos(phase) + rng.gauss(0, spread * amplitude)
            im = value * math.sin(phase) + rng.gauss(0, spread * amplitude)
            entries[index].append((max(-top - 1, min(top, round(re))), max(-top - 1, min(top, round(im)))))
    return entries


def entries_to_raw_words(entries):
    """Raw bank write words per beat, column X beats then column Y beats."""
    words = []
    for column in range(2):
        for beat in range(BEATS):
            values = []
            for row in range(2):
                for parity in range(2):
                    values.append(entries[2 * column + row][2 * beat + parity])
            words.append(raw_word(values))
    return words


def unit_ingest(rng, count, events):
    files = collections.defaultdict(list)
    styles = ["low", "high", "zero", "corner"]
    for symbol in range(count):
        style = styles[symbol] if symbol < len(styles) else "random"
        column = symbol % 2 if symbol < len(styles) else rng.randint(0, 1)
        files["ingest_column.hex"].append(hex_text(column, 1))
        for beat in range(BEATS):
            data = random_beat(rng, style)
            _, entries = ingest_ls(data, beat, column)
            files["ingest_data.hex"].append(hex_text(data, 24))
            files["ingest_raw.hex"].append(hex_text(raw_word(entries), 28))
            events["beats"] += 1
    return files


def smoother_stimulus(rng, index):
    if index == 0:
        return [[(0, 0)] * PILOTS for _ in range(4)]
    if index == 1:
        # full-scale edge step, largest reflected values
        entries = []
        for _ in range(4):
            values = [(8191, -8192)] + [(-8192, 8191)] * (PILOTS - 2) + [(8191, -8192)]
            entries.append(values)
        return entries
    if index == 2:
        return [[(-8192, -8192)] * PILOTS for _ in range(4)]
    if index == 3:
        return [[(8191, 8191)] * PILOTS for _ in range(4)]
    if index == 4:
        return [[(rng.choice((-8192, 8191)), rng.choice((-8192, 8191))) for _ in range(PILOTS)] for _ in range(4)]
    if index % 3 == 0:
        return channel_entries(rng, rng.uniform(500, 2900), rng.uniform(-15, 15), 14)
    if index % 3 == 1:
        return [[random_complex(rng, 14, 13) for _ in range(PILOTS)] for _ in range(4)]
    return [[random_complex(rng, 14) for _ in range(PILOTS)] for _ in range(4)]


def unit_smoother(rng, count, events):
    files = collections.defaultdict(list)
    for number in range(count):
        noise_sel = number % 8 if number < 16 else rng.randint(0, 7)
        entries = smoother_stimulus(rng, number)
        result = smooth(entries, noise_sel, events)
        files["smoother_noise_sel.hex"].append(hex_text(noise_sel, 1))
        files["smoother_raw.hex"] += [hex_text(word, 28) for word in entries_to_raw_words(entries)]
        files["smoother_entry.hex"] += [hex_text(word, 8) for word in result["stream"]]
        files["smoother_bank0.hex"] += [hex_text(word, 16) for word in result["bank0"]]
        files["smoother_bank1.hex"] += [hex_text(word, 16) for word in result["bank1"]]
        events["sets"] += 1
    return files


def phase_walk_entries(step, turn_at):
    """Determinant angle walking by step turns a pilot, reversing at pilot turn_at."""
    entries = [[], [], [], []]
    angle = 0.0
    for p in range(PILOTS):
        angle += (step if p < turn_at else -step) * 2 * math.pi
        value = (round(20000 * math.cos(angle / 2)), round(20000 * math.sin(angle / 2)))
        entries[0].append(value)
        entries[3].append(value)
        entries[1].append((0, 0))
        entries[2].append((0, 0))
    return entries


def fit_stimulus(rng, index):
    if index == 0:
        return [[(0, 0)] * PILOTS for _ in range(4)]
    if index == 1:
        return channel_entries(rng, 8000, 1.0, 16, spread=0.0)
    if index == 2:
        # V-shaped walk: dc0 and c0 wrap downwards
        return phase_walk_entries(-0.45, 64)
    if index == 3:
        # inverted walk: c0 wraps upwards
        return phase_walk_entries(0.45, 64)
    if index == 4:
        return [[random_complex(rng, 16) for _ in range(PILOTS)] for _ in range(4)]
    if index == 5:
        return channel_entries(rng, 32767, -15.0, 16, spread=0.0, constant=-3.0, curve=0.0002)
    if index == 6:
        return [[(-32768, -32768)] * PILOTS for _ in range(4)]
    if index % 2 == 0:
        return channel_entries(rng, rng.uniform(2000, 20000), rng.uniform(-15, 15), 16,
                               spread=rng.uniform(0, 0.2), constant=rng.uniform(-3, 3),
                               curve=rng.uniform(-0.0002, 0.0002))
    return channel_entries(rng, rng.uniform(100, 30000), rng.uniform(-40, 40), 16,
                           spread=rng.uniform(0, 1.0), constant=rng.uniform(-3, 3),
                           curve=rng.uniform(-0.002, 0.002))


def entries_to_stream(entries):
    return [pack_complex([entries[index][p]], 16) for p in range(PILOTS) for index in range(4)]


def unit_fit(rng, count, events):
    files = collections.defaultdict(list)
    for number in range(count):
        entries = fit_stimulus(rng, number)
        conv_thresh = rng.choice((0, 0x1000, 0xFFFFFFFF, rng.randint(0, 1 << 20)))
        result = fit(entries, conv_thresh, events=events)
        files["fit_entry.hex"] += [hex_text(word, 8) for word in entries_to_stream(entries)]
        files["fit_bank0.hex"] += [hex_text(pack_complex([entries[0][p], entries[1][p]], 16), 16) for p in range(PILOTS)]
        files["fit_bank1.hex"] += [hex_text(pack_complex([entries[2][p], entries[3][p]], 16), 16) for p in range(PILOTS)]
        files["fit_conv_thresh.hex"].append(hex_text(conv_thresh, 8))
        files["fit_det.hex"] += [hex_text(pack(list(det), 36), 18) for det in result["det"]]
        files["fit_vector.hex"] += [hex_text(pack([x, y, shift], 20), 15) for x, y, shift in result["vector"]]
        files["fit_angle.hex"] += [hex_text(angle, 4) for angle in result["angle"]]
        for step in result["passes"]:
            s0, s1, s2 = step["sums"]
            files["fit_residual.hex"] += [hex_text(u, 6) for u in step["residual"]]
            files["fit_sums.hex"].append(hex_text(field(s0, 32) | field(s1, 40) << 32 | field(s2, 48) << 72, 30))
            files["fit_correction.hex"].append(hex_text(pack(list(step["correction"]), 24), 18))
            files["fit_pass_model.hex"].append(hex_text(model_word(step["model"]), 18))
        files["fit_model.hex"].append(hex_text(result["model_data"], 18))
        files["fit_status.hex"].append(hex_text(int(result["exceeded"]), 1) + hex_text(result["measure"], 8))
        events["sets"] += 1
    return files


def feeder_stimulus(rng, index):
    alphas = [16384, 16383, 49152, 49151, 0, 32768, 32767, 65535]
    if index < len(alphas):
        c0 = wrap((-alphas[index]) % 65536 * 256, 24)
        model = (c0, 0, 0)
        if index % 2 == 0:
            entries = [[(rng.choice((-32768, 32767)), rng.choice((-32768, 32767))) for _ in range(PILOTS)] for _ in range(4)]
        else:
            entries = [[random_complex(rng, 16) for _ in range(PILOTS)] for _ in range(4)]
        return entries, model
    if index == len(alphas):
        return [[(-32768, -32768)] * PILOTS for _ in range(4)], ((1 << 23) - 1, (1 << 23) - 1, -(1 << 23))
    if index == len(alphas) + 1:
        return [[(0, 0)] * PILOTS for _ in range(4)], (-(1 << 23), -(1 << 23), (1 << 23) - 1)
    model = (rng.randint(-(1 << 23), (1 << 23) - 1), rng.randint(-(1 << 17), 1 << 17), rng.randint(-(1 << 16), 1 << 16))
    if index % 2 == 0:
        entries = channel_entries(rng, rng.uniform(1000, 20000), rng.uniform(-15, 15), 16)
    else:
        entries = [[random_complex(rng, 16) for _ in range(PILOTS)] for _ in range(4)]
    return entries, model


def unit_feeder(rng, count, events):
    files = collections.defaultdict(list)
    for number in range(count):
        entries, model = feeder_stimulus(rng, number)
        result = feeder(entries, model, events)
        files["feeder_bank0.hex"] += [hex_text(pack_complex([entries[0][p], entries[1][p]], 16), 16) for p in range(PILOTS)]
        files["feeder_bank1.hex"] += [hex_text(pack_complex([entries[2][p], entries[3][p]], 16), 16) for p in range(PILOTS)]
        files["feeder_model.hex"].append(hex_text(model_word(model), 18))
        files["feeder_alpha.hex"] += [hex_text(alpha, 4) for alpha in result["alpha"]]
        files["feeder_phasor.hex"] += [hex_text(pack(list(phasor), 16), 8) for phasor in result["phasor"]]
        files["feeder_pilot.hex"] += [hex_text(word, 32) for word in result["pilot_data"]]
        events["sets"] += 1
    return files


def lane_stimulus(rng, index):
    zero = [(0, 0)] * 4
    if index == 0:
        return zero, zero, 3, 0
    if index == 1:
        return zero, zero, 0, 10
    if index == 2:
        # draw nearly rank-one matrices until rounding drives det below 1 with V nonzero
        for _ in range(1000):
            a = random_complex(rng, 16, 14)
            c = random_complex(rng, 16, 14)
            ratio = (rng.uniform(-1, 1), rng.uniform(-1, 1))
            b = (round(a[0] * ratio[0] - a[1] * ratio[1]), round(a[0] * ratio[1] + a[1] * ratio[0]))
            d = (round(c[0] * ratio[0] - c[1] * ratio[1]), round(c[0] * ratio[1] + c[1] * ratio[0]))
            result = lane_bin([a, b, c, d], None, 0, 0)
            if result["det_raw"] < 1 and any(part for value in result["Vr"] for part in value):
                break
        return [a, b, c, d], [a, b, c, d], 5, 0
    if index == 3:
        full = [(-32768, -32768), (32767, -32768), (-32768, 32767), (32767, 32767)]
        return full, list(reversed(full)), 7, 0xFFFF
    if index == 4:
        full = [(-32768, -32768)] * 4
        return full, [(32767, 32767)] * 4, 7, 0
    if index == 5:
        small = [random_complex(rng, 16, 3) for _ in range(4)]
        return small, [random_complex(rng, 16, 3) for _ in range(4)], 1, rng.randint(0, 3)
    if index == 6:
        base = [(8192, 0), (0, 0), (0, 0), (8192, 0)]
        return base, [(-8192, 0), (0, 0), (0, 0), (-8192, 0)], 4, 0x100
    scale = rng.randint(1, 16)
    pilot = [random_complex(rng, 16, scale) for _ in range(4)]
    following = [random_complex(rng, 16, scale) for _ in range(4)]
    sigma2 = rng.choice((0, 0x100, rng.randint(0, 0xFFFF), rng.randint(0, 16)))
    return pilot, following, rng.randint(0, 7), sigma2


def unit_lane(rng, count, events):
    files = collections.defaultdict(list)
    for number in range(count):
        pilot, following, f, sigma2 = lane_stimulus(rng, number)
        p = rng.randint(0, PILOTS - 1) if number >= 7 else (PILOTS - 1 if number == 4 else number)
        if number % 11 == 10:
            p = PILOTS - 1
        bin_index = 8 * p + f
        result = lane_bin(pilot, following if p < PILOTS - 1 else None, f, sigma2, events)
        files["lane_pilot.hex"].append(hex_text(pack_complex(pilot, 16), 32))
        files["lane_next.hex"].append(hex_text(pack_complex(following, 16), 32))
        files["lane_bin.hex"].append(hex_text(bin_index, 3))
        files["lane_sigma2.hex"].append(hex_text(sigma2, 4))
        files["lane_residual.hex"].append(hex_text(pack_complex(result["R"], 16), 32))
        gram = [result["g11"], result["g22"], result["g12"][0], result["g12"][1]]
        files["lane_gram.hex"].append(hex_text(pack(gram, 24), 24))
        files["lane_det.hex"].append(hex_text(result["det"], 12))
        reciprocal = result["M"] | result["Q"] << 16 | result["e"] << 40 | field(result["t"], 8) << 48
        files["lane_reciprocal.hex"].append(hex_text(reciprocal, 14))
        files["lane_adjugate.hex"].append(hex_text(pack_complex(result["V"], 40), 80))
        files["lane_scaled.hex"].append(hex_text(pack_complex(result["Vr"], 28), 56))
        files["lane_coef.hex"].append(hex_text(result["coef"], 24))
        events["bins"] += 1
    return files


UNIT_README = {
    "ingest": [
        "Ingest vectors: one symbol per line of ingest_column.hex, 64 beats per symbol in the other files.",
        "ingest_column.hex  1 digit  symbol column (0 = X symbol, 1 = Y symbol), raw_column",
        "ingest_data.hex    24 digits  pil_data of beat n (n = line mod 64, raw_addr = n)",
        "ingest_raw.hex     28 digits  expected raw_wdata[3:0], 28 bits each, raw_wdata[0] in the low bits, each {L_im, L_re}",
    ],
    "smoother": [
        "Smoother vectors: one set per line of smoother_noise_sel.hex.",
        "smoother_noise_sel.hex  1 digit   tap set of the set",
        "smoother_raw.hex        28 digits 128 raw writes per set: lines 0-63 raw_column 0, 64-127 raw_column 1, raw_addr = line mod 64, raw_wdata[3:0] as in ingest_raw.hex; values span the full 14-bit range, beyond the ingest's +-4096",
        "smoother_entry.hex      8 digits  expected entry_data, 512 per set, pilot-major, entry_index 0-3 = H_xx, H_yx, H_xy, H_yy, each {im, re}",
        "smoother_bank0.hex      16 digits expected smoothed bank 0 word at address p (128 per set), {H_yx, H_xx}",
        "smoother_bank1.hex      16 digits expected smoothed bank 1 word at address p (128 per set), {H_yy, H_xy}",
    ],
    "fit": [
        "Fit vectors: one set per line of fit_conv_thresh.hex; per-pilot files hold 128 lines per set, per-pass files 4 lines per set.",
        "fit_entry.hex        8 digits  smoothed entry stream, 512 per set, as smoother_entry.hex (pass 1 input)",
        "fit_bank0.hex        16 digits smoothed bank 0 contents at address p (passes 2-4 and feeder)",
        "fit_bank1.hex        16 digits smoothed bank 1 contents at address p",
        "fit_conv_thresh.hex  8 digits  CONV_THRESH of the set",
        "fit_det.hex          18 digits expected det_p, {im, re}, 36 bits each",
        "fit_vector.hex       15 digits expected CORDIC input {shift s, y, x}, 20 bits each",
        "fit_angle.hex        4 digits  expected vectoring angle a_p (the same in every pass)",
        "fit_residual.hex     6 digits  expected u_p, 512 per set, pass-major (pass 1 pilots 0-127 first)",
        "fit_sums.hex         30 digits expected {S2 48 bits, S1 40 bits, S0 32 bits} per pass",
        "fit_correction.hex   18 digits expected {dc2, dc1, dc0} per pass, 24 bits each",
        "fit_pass_model.hex   18 digits expected model {c2, c1, c0} after each pass",
        "fit_model.hex        18 digits expected model_data after pass 4",
        "fit_status.hex       9 digits  expected conv_exceeded (1 digit) then m (8 digits)",
    ],
    "feeder": [
        "Feeder vectors: one set per line of feeder_model.hex; the other files hold 128 lines per set, pilot p = line mod 128.",
        "feeder_bank0.hex   16 digits smoothed bank 0 word at address p, {H_yx, H_xx}",
        "feeder_bank1.hex   16 digits smoothed bank 1 word at address p, {H_yy, H_xy}",
        "feeder_model.hex   18 digits model {c2, c1, c0}",
        "feeder_alpha.hex   4 digits  expected alpha = -phi16(k_p) mod 2^16",
        "feeder_phasor.hex  8 digits  expected {sin, cos}, 16 bits each",
        "feeder_pilot.hex   32 digits expected pilot_data {d, c, b, a} = {H_yy, H_yx, H_xy, H_xx}, each {im, re}",
    ],
    "lane": [
        "Lane vectors: one bin per line in every file.",
        "lane_pilot.hex      32 digits derotated pilot P_p, pilot_data format",
        "lane_next.hex       32 digits derotated pilot P_(p+1), pilot_data format (unused when p = 127)",
        "lane_bin.hex        3 digits  bin b (p = b / 8, f = b mod 8)",
        "lane_sigma2.hex     4 digits  SIGMA2",
        "lane_residual.hex   32 digits expected R, pilot_data format",
        "lane_gram.hex       24 digits expected {g12_im, g12_re, g22, g11}, 24 bits each",
        "lane_det.hex        12 digits expected det after the clamp, 48 bits",
        "lane_reciprocal.hex 14 digits expected {t 8 bits signed, e 8 bits, Q 24 bits, M 16 bits}",
        "lane_adjugate.hex   80 digits expected exact V {V22, V21, V12, V11}, each {im, re}, 40 bits each",
        "lane_scaled.hex     56 digits expected Vr {V22, V21, V12, V11}, each {im, re}, 28 bits each",
        "lane_coef.hex       24 digits expected coef_data {w_yy, w_yx, w_xy, w_xx}, each {im, re}, 12 bits each",
    ],
}

UNIT_DIRECTED = {"ingest": 4, "smoother": 8, "fit": 7, "feeder": 10, "lane": 7}

UNIT_EXTREMES = {
    "ingest": ["beats"],
    "smoother": ["sets"],
    "fit": ["cordic_zero", "dc0_wrap"],
    "feeder": ["feeder_sat", "phasor_sat"],
    "lane": ["det_clamp", "det_clamp_nonzero", "t_nonpositive", "coef_sat"],
}

UNIT_WRITERS = {
    "ingest": unit_ingest,
    "smoother": unit_smoother,
    "fit": unit_fit,
    "feeder": unit_feeder,
    "lane": unit_lane,
}


def write_unit(name, seed, count, directory):
    rng = random.Random(seed)
    events = collections.Counter()
    print("unit %s: seed %d, count %d" % (name, seed, count))
    files = UNIT_WRITERS[name](rng, count, events)
    os.makedirs(directory, exist_ok=True)
    for filename, lines in sorted(files.items()):
        with open(os.path.join(directory, filename), "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print("  wrote %s (%d lines)" % (filename, len(lines)))
    with open(os.path.join(directory, "README"), "w") as handle:
        handle.write("Generated by model/cei_model.py unit %s --seed %d --count %d. Hex, one value per line, signed fields in two's complement.\n" % (name, seed, count))
        handle.write("\n".join(UNIT_README[name]) + "\n")
    print("  events: " + ", ".join("%s %d" % item for item in sorted(events.items())))
    missing = [event for event in UNIT_EXTREMES[name] if not events[event]]
    if count < UNIT_DIRECTED[name]:
        missing.append("directed cases (%d of %d)" % (count, UNIT_DIRECTED[name]))
    for event in missing:
        print("  missing extreme: %s (raise --count)" % event)
    return not missing


# Sets of a case folder

def read_case_lines(path):
    """Lines of a case file, without the generator's comment lines."""
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip() and not line.startswith("//")]


def run_case_sets(folder, eco):
    settings = read_case_lines(os.path.join(folder, "settings.hex"))
    beats = [int(value, 16) for value in read_case_lines(os.path.join(folder, "pilots.hex"))]
    if len(settings) != 3 or not beats or len(beats) % 128:
        print("%s: expected 3 settings and 128 pilot beats a pair" % folder)
        return 1
    noise_sel, sigma2, conv_thresh = (int(value, 16) for value in settings)
    sequence = Sequence(eco)
    print("%s: NOISE_SEL %d, SIGMA2 0x%04x, CONV_THRESH 0x%08x, %s revision" % (
        folder, noise_sel, sigma2, conv_thresh, "ECO" if eco else "base"))
    for number in range(len(beats) // 128):
        pair = beats[128 * number:128 * (number + 1)]
        result = run_set(pair[:64], pair[64:], noise_sel, sigma2, conv_thresh, eco=eco)
        outcome = sequence.complete(result)
        print("  set %d: m %d, %s, STATUS bits 0x%04x, %d words east" % (
            number, result["measure"], "suppressed" if result["suppressed"] else "committed",
            sequence.status(), len(outcome["east"])))
    return 0


def main(argv):
    parser = argparse.ArgumentParser(description="Baroda-CEI reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    unit = commands.add_parser("unit", help="write unit test vectors")
    unit.add_argument("name", choices=sorted(UNIT_WRITERS))
    unit.add_argument("--seed", type=int, default=1)
    unit.add_argument("--count", type=int, default=32)
    unit.add_argument("--out", required=True)
    sets = commands.add_parser("sets", help="run the sets of a case folder and print their outcome")
    sets.add_argument("folder")
    sets.add_argument("--eco", action="store_true", help="apply the ECO revision's suppression rule")
    arguments = parser.parse_args(argv)
    if arguments.command == "unit":
        return 0 if write_unit(arguments.name, arguments.seed, arguments.count, arguments.out) else 1
    if arguments.command == "sets":
        return run_case_sets(arguments.folder, arguments.eco)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
