#!/bin/sh
# Workload run with the stage activity monitors bound
#
# tests/stage_activity.sh
# DESIGN names another grade's design file and OUT the build folder. The lines go to
# stage_activity.tsv under OUT.
set -eu
cd "$(dirname "$0")/.."
design=${DESIGN:-design.json}
out=${OUT:-build/stage_activity}
mkdir -p $out

# the bench of the design file with the monitors added
sources=$(DESIGN=$design python3 -c '
import json, os
design = json.load(open(os.environ["DESIGN"]))
print(" ".join(design["files"] + design["bench"]["files"]))')
period=$(DESIGN=$design python3 -c '
import json, os
print(json.load(open(os.environ["DESIGN"]))["clocks"][0]["period_ns"])')
models=$(ls tb/models/*.sv)
echo "building the bench with the stage activity monitors"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --top-module baroda_cei_tb \
  -Mdir $out/verilator -o bench $models $sources tests/bench/stage_activity.sv > $out/build.log 2>&1 || {
  tail -30 $out/build.log
  echo "BUILD FAIL"
  exit 1
}

# run the workload test and keep the counts
echo "running the workload test"
code=0
$out/verilator/bench +test=workload +period_ns=$period > $out/run.log 2>&1 || code=$?
last=$(grep -E '^BENCH (PASS|FAIL)' $out/run.log | tail -1 || true)
errors=$(grep -cE '%Error|^ERROR|Assertion failed' $out/run.log || true)
lines=$(grep -c '^stage activity' $out/run.log || true)
if [ "$last" != "BENCH PASS" ] || [ "$code" -ne 0 ] || [ "$errors" -ne 0 ] || [ "$lines" -ne 10 ]; then
  echo "stage activity: ${last:-no verdict}, exit $code, $errors error lines, $lines of 10 counters"
  exit 1
fi
printf 'unit\tstage\tregisters\tvalid_open\topen\tcounted\tvalid_closed\n' > $out/stage_activity.tsv
grep '^stage activity' $out/run.log | cut -f2- >> $out/stage_activity.tsv
cat $out/stage_activity.tsv
