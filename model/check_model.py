# Baroda-CEI model check

import argparse
import collections
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cei_model as model
import gen_cases

FAULTS = {
    "none": {},
    "mirror": {"reflection": "mirror"},
    "no-unwrap": {"unwrap": False},
}


class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def record(self, passed, text):
        print("%s %s" % ("PASS" if passed else "FAIL", text))
        if passed:
            self.passed += 1
        else:
            self.failed += 1


def read_hex(path, digits):
    """Read fixed-width hex lines; any malformed line raises."""
    values = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if len(text) != digits or text != text.lower():
                raise ValueError("%s line %d: expected %d lowercase hex digits, got %r" % (path, number, digits, text))
            values.append(int(text, 16))
    return values


def check_constants(tally):
    """Fit constants against the inverse normal matrix of the odd abscissae."""
    positions = [model.pilot_position(p) for p in range(model.PILOTS)]
    sum0 = len(positions)
    sum2 = sum(k ** 2 for k in positions)
    sum4 = sum(k ** 4 for k in positions)
    determinant = sum0 * sum4 - sum2 * sum2
    expected = {
        "FIT_C00": (sum4 * 2 ** 47, determinant),
        "FIT_C02": (sum2 * 2 ** 47, determinant),
        "FIT_C11": (2 ** 47, sum2),
        "FIT_C22": (sum0 * 2 ** 55, determinant),
        "FIT_C20": (sum2 * 2 ** 55, determinant),
    }
    for name, (numerator, denominator) in sorted(expected.items()):
        value = getattr(model, name)
        exact = (2 * numerator + denominator) // (2 * denominator)
        tally.record(value == exact, "constant %s = %d (inverse normal matrix gives %d)" % (name, value, exact))
    tally.record((sum0, sum2, sum4) == (128, 699008, 6870549632),
                 "abscissa sums %d, %d, %d" % (sum0, sum2, sum4))


def check_cordic(tally):
    """Vectoring within 3 AU of atan2, rotation within 16 LSB of 32768 exp(j alpha)."""
    worst = 0
    for step in range(0, 4096):
        angle = 2 * math.pi * step / 4096
        x, y = round(40000 * math.cos(angle)), round(40000 * math.sin(angle))
        error = model.wrap(model.cordic_vector(x, y) - round(step * 16), 16)
        worst = max(worst, abs(error))
    tally.record(worst <= 3, "vectoring CORDIC worst error %d AU (bound 3)" % worst)

    worst = 0.0
    for alpha in range(0, 65536, 7):
        cos, sin = model.cordic_rotate(alpha)
        angle = 2 * math.pi * alpha / 65536
        worst = max(worst, abs(cos - 32768 * math.cos(angle)), abs(sin - 32768 * math.sin(angle)))
    tally.record(worst <= 16, "rotation CORDIC worst error %.1f LSB (bound 16)" % worst)


def check_case(tally, case, directory, fault):
    name = case["name"]
    folder = os.path.join(directory, name)
    print("case %s: %d pairs" % (name, len(case["channels"])))
    try:
        with open(os.path.join(folder, "settings.hex")) as handle:
            lines = handle.read().split("\n")
        if len(lines) != 4 or lines[3] != "" or [len(line) for line in lines[:3]] != [1, 4, 8]:
            raise ValueError("settings.hex must hold 3 lines of 1, 4 and 8 digits")
        noise_sel, sigma2, conv_thresh = (int(line, 16) for line in lines[:3])
        pilots = read_hex(os.path.join(folder, "pilots.hex"), 24)
        models = read_hex(os.path.join(folder, "model.hex"), 18)
        statuses = read_hex(os.path.join(folder, "status.hex"), 9)
        coefficients = read_hex(os.path.join(folder, "coef.hex"), 24)
    except (OSError, ValueError, IndexError) as error:
        tally.record(False, "%s files readable: %s" % (name, error))
        return
    pairs = len(case["channels"])
    sizes = (len(pilots), len(models), len(statuses), len(coefficients))
    tally.record(sizes == (128 * pairs, pairs, pairs, 1024 * pairs) and
                 (noise_sel, sigma2, conv_thresh) == (case["noise_sel"], case["sigma2"], case["conv_thresh"]),
                 "%s settings and file sizes %s" % (name, sizes))
    if sizes != (128 * pairs, pairs, pairs, 1024 * pairs):
        return

    for number, channel in enumerate(case["channels"]):
        label = "%s set %d" % (name, number)
        beats = pilots[128 * number:128 * (number + 1)]
        x_beats, y_beats = gen_cases.pilot_beats(channel)
        tally.record(beats == x_beats + y_beats, "%s pilots come from the known channel (%s)" % (label, channel.describe()))

        # run the model on the committed pilots
        events = collections.Counter()
        result = model.run_set(beats[:64], beats[64:], noise_sel, sigma2, conv_thresh, events=events, **FAULTS[fault])
        status = int(result["exceeded"]) << 32 | result["measure"]
        tally.record(result["model_data"] == models[number] and status == statuses[number],
                     "%s model_data %018x and status %09x match model.hex and status.hex" % (label, result["model_data"], status))
        expected = coefficients[1024 * number:1024 * (number + 1)]
        mismatches = [b for b in range(1024) if result["coef"][b] != expected[b]]
        tally.record(not mismatches, "%s coefficients match coef.hex (%d bins differ%s)" % (
            label, len(mismatches), ", first bin %d" % mismatches[0] if mismatches else ""))

        # compare with the channel
        values = gen_cases.figures(channel, result)
        print("  %s: model %s, m %d; %s" % (label, result["fit"]["model"], result["measure"], gen_cases.format_figures(values)))
        for passed, text, figure in gen_cases.evaluate(gen_cases.set_bounds(case, channel), values, result, events, beats):
            tally.record(passed, "%s %s (%s)" % (label, text, gen_cases.format_value(figure)))


def main(argv):
    parser = argparse.ArgumentParser(description="Check the reference model against the known channels")
    parser.add_argument("--cases", default=gen_cases.CASES_DIR, help="folder of the generated cases")
    parser.add_argument("--fault", choices=sorted(FAULTS), default="none",
                        help="plant a known fault in the model to show that the checks catch it")
    arguments = parser.parse_args(argv)
    tally = Tally()
    if arguments.fault != "none":
        print("planted fault: %s" % arguments.fault)

    print("checking fit constants")
    check_constants(tally)
    print("checking CORDIC accuracy")
    check_cordic(tally)
    for case in gen_cases.CASES:
        check_case(tally, case, arguments.cases, arguments.fault)

    print("%d passed, %d failed" % (tally.passed, tally.failed))
    return 1 if tally.failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
