#!/bin/sh
# Testbench runs with the power monitors bound
#
# tests/power_bench.sh [RUN...]
# RUN is one plusargs entry of design.json's bench, such as "+test=replay"; default: all of them.

set -eu

cd "$(dirname "$0")/.."
out=build/tb_power
period=0.714286
mkdir -p $out

# the bench of design.json with the monitors added
sources=$(python3 -c '
import json
design = json.load(open("design.json"))
print(" ".join(design["files"] + design["bench"]["files"]))')
models=$(ls tb/models/*.sv)
if [ $# -eq 0 ]; then
  set -- $(python3 -c '
import json
for entry in json.load(open("design.json"))["bench"]["plusargs"]:
    print(entry.replace(" ", ","))')
fi

echo "building the bench with the power monitors in Verilator"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --top-module baroda_cei_tb \
  -Mdir $out/verilator -o bench $models $sources tb/baroda_cei_tb_power.sv > $out/build.log 2>&1 || {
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
