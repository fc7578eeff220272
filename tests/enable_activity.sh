#!/bin/sh
# Workload run with the enable activity monitors bound
#
# tests/enable_activity.sh [measure|fault]
# DESIGN names another grade's design file, whose first clock sets the period, and OUT the
# build folder, with paths from the project's root. BENCH_SIM, when set, is the command that
# runs the project's simulator on a file list (see tools/), and its table must match.
# With "fault" the monitors are built with ENABLE_ACTIVITY_FAULT, which breaks three groups'
# references, and the script passes only when each check fails on its group.

set -eu

cd "$(dirname "$0")/.."
design=${DESIGN:-design.json}
out=${OUT:-build/enable_activity}
mode=${1:-measure}
case $mode in
  measure|fault) ;;
  *)
    echo "unknown mode $mode, expected measure or fault"
    exit 2
    ;;
esac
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
defines=""
if [ "$mode" = fault ]; then
  defines="+define+ENABLE_ACTIVITY_FAULT"
fi

echo "building the bench with the enable activity monitors in Verilator ($mode)"
start=$(date +%s.%N)
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style $defines \
  --timescale 1ns/1ps --top-module baroda_cei_tb \
  -Mdir $out/verilator -o bench $models $sources tests/bench/enable_activity.sv > $out/build.log 2>&1 || {
  tail -30 $out/build.log
  echo "BUILD FAIL"
  exit 1
}
printf 'build %.1f s\n' "$(echo "$(date +%s.%N) - $start" | bc)"

# run the workload test and judge it as the power bench does
# name, log, exit status
verdict() {
  last=$(grep -E '^BENCH (PASS|FAIL)' $2 | tail -1 || true)
  errors=$(grep -cE '%Error|^ERROR|Assertion failed' $2 || true)
  if [ "$last" = "BENCH PASS" ] && [ "$3" -eq 0 ] && [ "$errors" -eq 0 ]; then
    result="BENCH PASS"
  else
    result="${last:-no verdict}, exit $3, $errors error lines"
  fi
  printf '%-24s %6.2f s  %s\n' "$1" "$seconds" "$result"
  [ "$result" = "BENCH PASS" ]
}

failed=0
start=$(date +%s.%N)
code=0
$out/verilator/bench +test=workload +verilator+error+limit+1000 +period_ns=$period > $out/verilator.log 2>&1 || code=$?
seconds=$(echo "$(date +%s.%N) - $start" | bc)
verdict "workload, Verilator" $out/verilator.log $code || failed=1
python3 tests/enable_activity_table.py table $out/verilator.log $out/enable_activity.tsv || failed=1
grep -E '^enable activity counters bound|enable activity: .* (changed|counted no|unknown)' $out/verilator.log || true

if [ -n "${BENCH_SIM:-}" ]; then
  printf '%s\n' $defines $models $sources tests/bench/enable_activity.sv > $out/simulator_files.f
  start=$(date +%s.%N)
  code=0
  $BENCH_SIM $out/simulator_files.f +test=workload +period_ns=$period > $out/simulator.log 2>&1 || code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict "workload, simulator" $out/simulator.log $code || failed=1
  python3 tests/enable_activity_table.py table $out/simulator.log $out/enable_activity_simulator.tsv || failed=1
  grep -E '^enable activity counters bound|enable activity: .* (changed|counted no|unknown)' $out/simulator.log || true
  python3 tests/enable_activity_table.py compare $out/enable_activity.tsv $out/enable_activity_simulator.tsv \
    || failed=1
fi

if [ "$mode" != fault ]; then
  exit $failed
fi

# every broken group must fail its own check, in each simulator that ran
# In Verilator's two states the unknown enable of pilot[0] becomes a constant, so there the
# group fails on its loads instead.
missing=0
expect() {
  if grep -qE "enable activity: $2" $1; then
    echo "fault found: $2"
  else
    echo "fault missed in $1: $2"
    missing=1
  fi
}
expect $out/verilator.log 'u_lane_0\.residual_3 changed'
expect $out/verilator.log 'u_east\.replay_set counted no cycle'
expect $out/verilator.log 'u_lane_0\.pilot\[0\] (changed|had an unknown)'
if [ -n "${BENCH_SIM:-}" ]; then
  expect $out/simulator.log 'u_lane_0\.residual_3 changed'
  expect $out/simulator.log 'u_east\.replay_set counted no cycle'
  expect $out/simulator.log 'u_lane_0\.pilot\[0\] had an unknown'
fi
if [ $failed -eq 0 ]; then
  echo "enable activity fault: the runs passed with broken references"
  exit 1
fi
if [ $missing -ne 0 ]; then
  exit 1
fi
echo "enable activity fault: every broken reference failed the run as it must"
