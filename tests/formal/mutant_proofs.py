#!/usr/bin/env python3
# Equivalence proofs of surviving mutants

import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HERE = os.path.dirname(os.path.abspath(__file__))
OUT = os.path.join(ROOT, "build", "formal")
TIMEOUT_S = 1800

INGEST_DOOMED = """    if (rst || !beat_enable) begin
      x_pending <= 1'b0;
      x_doomed <= 1'b0;
    end else if (beat_start) begin
      x_pending <= pending_kept;
    end else if (x_end) begin
      x_pending <= 1'b1;
      x_doomed <= ~writing;
    end else if (y_end) begin
      x_pending <= 1'b0;
    end
  end
"""

# x_doomed on its own, with the condition x_end inverted as the mutant check draws it
INGEST_DOOMED_INVERTED = """    if (rst || !beat_enable) begin
      x_pending <= 1'b0;
    end else if (beat_start) begin
      x_pending <= pending_kept;
    end else if (x_end) begin
      x_pending <= 1'b1;
    end else if (y_end) begin
      x_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !beat_enable)
      x_doomed <= 1'b0;
    else if (beat_start)
      x_doomed <= x_doomed;
    else if (!x_end)
      x_doomed <= ~writing;
  end
"""

AXI_RESPONSE = """      data_ready <= 1'b0;
      response_valid <= 1'b0;"""

# the write response flag out of the register reset
AXI_RESPONSE_KEPT = """      data_ready <= 1'b0;
      response_valid <= write_response_next;"""

# Each proof compares the module with a copy changed by the edits. A proof expected to fail
# shows that the miter finds a real difference.
PROOFS = [
    {"name": "ingest_x_doomed", "module": "cei_ingest", "miter": "ingest_miter",
     "edits": [(INGEST_DOOMED, INGEST_DOOMED_INVERTED)], "parameters": "", "expected": "PASS"},
    {"name": "ingest_x_doomed_cleared", "module": "cei_ingest", "miter": "ingest_miter",
     "edits": [("      x_doomed <= ~writing;", "      x_doomed <= 1'b0;")], "parameters": "", "expected": "FAIL"},
    {"name": "axi_response_reset", "module": "cei_axi", "miter": "axi_miter",
     "edits": [(AXI_RESPONSE, AXI_RESPONSE_KEPT)], "parameters": "-G MIN_RESET=2", "expected": "PASS"},
    {"name": "axi_response_reset_one_cycle", "module": "cei_axi", "miter": "axi_miter",
     "edits": [(AXI_RESPONSE, AXI_RESPONSE_KEPT)], "parameters": "-G MIN_RESET=1", "expected": "FAIL"},
]

SBY = """[options]
mode prove

[engines]
abc pdr

[script]
read_slang cei_pkg.sv design.sv mutant.sv {miter}.sv --top {miter} {parameters}
prep -top {miter}
flatten
techmap
opt -fast
setundef -zero

[files]
cei_pkg.sv
design.sv
mutant.sv
{miter}.sv
"""


def make_mutant(text, module, edits):
    for old, new in edits:
        if text.count(old) != 1:
            raise RuntimeError(f"{module}: the text to change occurs {text.count(old)} times, expected once")
        text = text.replace(old, new)
    header = f"module {module}\n"
    if text.count(header) != 1:
        raise RuntimeError(f"{module}: module header not found once")
    return text.replace(header, f"module {module}_mutant\n")


def run_proof(proof):
    folder = os.path.join(OUT, proof["name"])
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)

    # copy the module, write its mutant and the job
    design = open(os.path.join(ROOT, "rtl", proof["module"] + ".sv")).read()
    shutil.copy(os.path.join(ROOT, "rtl", "cei_pkg.sv"), folder)
    open(os.path.join(folder, "design.sv"), "w").write(design)
    open(os.path.join(folder, "mutant.sv"), "w").write(make_mutant(design, proof["module"], proof["edits"]))
    shutil.copy(os.path.join(HERE, proof["miter"] + ".sv"), folder)
    job = os.path.join(folder, "proof.sby")
    open(job, "w").write(SBY.format(miter=proof["miter"], parameters=proof["parameters"]))

    # run the prover and read its verdict
    try:
        subprocess.run(["sby", "-f", "proof.sby"], cwd=folder, stdout=open(os.path.join(folder, "sby.log"), "w"),
                       stderr=subprocess.STDOUT, timeout=TIMEOUT_S, check=False)
    except subprocess.TimeoutExpired:
        return "TIMEOUT"
    status = os.path.join(folder, "proof", "status")
    if not os.path.exists(status):
        return "NO STATUS"
    return open(status).read().split()[0] if open(status).read().split() else "EMPTY STATUS"


def main():
    if shutil.which("sby") is None:
        print("mutant proofs: sby not found")
        return 1
    passed = 0
    failed = 0
    for proof in PROOFS:
        print(f"mutant proofs: {proof['name']} running, expected {proof['expected']}", flush=True)
        try:
            verdict = run_proof(proof)
        except (OSError, RuntimeError) as error:
            verdict = f"ERROR {error}"
        if verdict == proof["expected"]:
            passed += 1
            print(f"mutant proofs: {proof['name']} {verdict}, as expected")
        else:
            failed += 1
            print(f"mutant proofs: {proof['name']} {verdict}, expected {proof['expected']}"
                  f" (see build/formal/{proof['name']}/sby.log)")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
