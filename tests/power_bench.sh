#!/bin/sh
# Testbench runs with the power monitors and invariant checkers bound
#
# tests/power_bench.sh [RUN...]
# RUN is one plusargs entry of the design file's bench, such as "+test=replay"; default: all of them.
# DESIGN names another revision's or grade's design file, whose first clock sets the period,
# SOURCE the folder that holds its tb/, and OUT the build folder, with paths from the
# project's root.

set -eu

cd "$(dirname "$0")/.."
design=${DESIGN:-design.json}
source=${SOURCE:-.}
out=${OUT:-build/tb_power}
mkdir -p $out

# the bench of the design file with the monitors and checkers added
sources=$(DESIGN=$design python3 -c '
import json, os
design = json.load(open(os.environ["DESIGN"]))
print(" ".join(design["files"] + design["bench"]["files"]))')
period=$(DESIGN=$design python3 -c '
import json, os
print(json.load(open(os.environ["DESIGN"]))["clocks"][0]["period_ns"])')
models=$(ls $source/tb/models/*.sv)
if [ $# -eq 0 ]; then
  set -- $(DESIGN=$design python3 -c '
import json, os
for entry in json.load(open(os.environ["DESIGN"]))["bench"]["plusargs"]:
    print(entry.replace(" ", ","))')
fi

echo "building the bench with the power monitors and invariant checkers in Verilator"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --top-module baroda_cei_tb \
  -Mdir $out/verilator -o bench $models $sources \
  $source/tb/baroda_cei_tb_power.sv tests/bench/baroda_cei_tb_invariants.sv > $out/build.log 2>&1 || {
  tail -30 $out/build.log
  echo "BUILD FAIL"
  exit 1
}

# a run passes on a last BENCH PASS, exit status 0 and no error line from the simulator
failed=0
for run in "$@"; do
  plusargs=$(echo "$run" | tr ',' ' ')
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log=$out/$name.log
  start=$(date +%s.%N)
  code=0
  $out/verilator/bench $plusargs +power +verilator+error+limit+100 +period_ns=$period > $log 2>&1 || code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -E '^BENCH (PASS|FAIL)' $log | tail -1 || true)
  errors=$(grep -cE '%Error|^ERROR|Assertion failed' $log || true)
  if [ "$last" = "BENCH PASS" ] && [ "$code" -eq 0 ] && [ "$errors" -eq 0 ]; then
    result="BENCH PASS"
  else
    result="${last:-no verdict}, exit $code, $errors error lines"
    failed=1
  fi
  printf '%-28s %6.2f s  %s\n' "$name" "$seconds" "$result"
  grep -E '^run .*(raw bank|fit clock)' $log || true
done
exit $failed
