# Unit vector generation

import argparse
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
MODEL = os.path.join(ROOT, "model", "cei_model.py")

UNITS = [("ingest", 16), ("smoother", 16), ("fit", 16), ("feeder", 16), ("lane", 512)]


def main(argv):
    parser = argparse.ArgumentParser(description="Write every unit's model vectors")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "unit_vectors"))
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args(argv)
    failed = []
    for name, count in UNITS:
        directory = os.path.join(arguments.out, name)
        command = [sys.executable, MODEL, "unit", name, "--seed", str(arguments.seed),
                   "--count", str(count), "--out", directory]
        print("writing %s vectors to %s" % (name, directory), flush=True)
        if subprocess.run(command).returncode != 0:
            failed.append(name)
    print("%d units written, %d failed%s" % (len(UNITS) - len(failed), len(failed),
                                            ": " + ", ".join(failed) if failed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
