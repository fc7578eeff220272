#!/bin/sh
# Testbench runs in Verilator and Poppy
#
# tools/bench.sh [verilator|poppy|xcheck|all] [RUN...]
# RUN is one plusargs entry of the design file's bench, such as "+test=replay"; default: all of them.
# BENCH_DESIGN names the design file (default design.json), whose first clock sets the period,
# and BENCH_OUT the folder of the build and logs (default build/tb).

set -eu

cd "$(dirname "$0")/.."
simulator=${1:-verilator}
[ $# -gt 0 ] && shift
out=${BENCH_OUT:-build/tb}
design_file=${BENCH_DESIGN:-design.json}
mkdir -p $out

# sources, period and runs from the design file
export design_file
sources=$(python3 -c '
import json, os
design = json.load(open(os.environ["design_file"]))
print(" ".join(design["files"] + design["bench"]["files"]))')
period=$(python3 -c '
import json, os
print(json.load(open(os.environ["design_file"]))["clocks"][0]["period_ns"])')
models=$(ls tb/models/*.sv)
if [ $# -eq 0 ]; then
  set -- $(python3 -c '
import json, os
for entry in json.load(open(os.environ["design_file"]))["bench"]["plusargs"]:
    print(entry.replace(" ", ","))')
fi

# a run passes on a last BENCH PASS, exit status 0 and no error line from the simulator
verdict() {
  log=$1
  status=$2
  last=$(grep -E '^BENCH (PASS|FAIL)' $log | tail -1 || true)
  errors=$(grep -cE '%Error|^ERROR|Assertion failed' $log || true)
  if [ "$last" = "BENCH PASS" ] && [ "$status" -eq 0 ] && [ "$errors" -eq 0 ]; then
    echo "BENCH PASS"
  else
    echo "${last:-no verdict}, exit $status, $errors error lines"
  fi
}

verilator_build() {
  echo "building the bench in Verilator"
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps --top-module baroda_cei_tb \
    -Mdir $out/verilator -o bench $models $sources > $out/verilator_build.log 2>&1 || {
    tail -30 $out/verilator_build.log
    echo "BUILD FAIL"
    exit 1
  }
}

verilator_runs() {
  total_start=$(date +%s.%N)
  failed=0
  for run in "$@"; do
    plusargs=$(echo "$run" | tr ',' ' ')
    name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
    log=$out/verilator_$name.log
    start=$(date +%s.%N)
    # raise the error limit so that a failing run still prints its summary
    code=0
    $out/verilator/bench $plusargs +verilator+error+limit+100 +period_ns=$period > $log 2>&1 || code=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    result=$(verdict $log $code)
    [ "$result" = "BENCH PASS" ] || failed=1
    printf '%-28s %6.2f s  %s\n' "$name" "$seconds" "$result"
    grep '^FIGURE' $log || true
  done
  printf 'all runs %.2f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"
  return $failed
}

# random start: Verilator's own randomised initial values, three seeds
verilator_random() {
  failed=0
  for seed in 1 2 3; do
    log=$out/verilator_random_$seed.log
    code=0
    $out/verilator/bench +test=reset_both +seed=$seed +verilator+rand+reset+2 +verilator+seed+$seed \
      +verilator+error+limit+100 +period_ns=$period > $log 2>&1 || code=$?
    result=$(verdict $log $code)
    [ "$result" = "BENCH PASS" ] || failed=1
    printf '%-28s %s\n' "reset_both random start $seed" "$result"
  done
  return $failed
}

poppy_runs() {
  printf '%s\n' $models $sources > $out/poppy_files.f
  failed=0
  for run in "$@"; do
    plusargs=$(echo "$run" | tr ',' ' ')
    name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
    log=$out/poppy_$name.log
    start=$(date +%s.%N)
    extra=""
    case $name in
      test=reset_both*) extra="--two-state=random:7 --two-state-module dut" ;;
    esac
    code=0
    poppy sim -f $out/poppy_files.f --top baroda_cei_tb --timescale 1ns/1ps --seed 1 $extra \
      $plusargs +period_ns=$period > $log 2>&1 || code=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    result=$(verdict $log $code)
    [ "$result" = "BENCH PASS" ] || failed=1
    printf '%-28s %6.2f s  %s\n' "$name" "$seconds" "$result"
  done
  return $failed
}

# XCHECK_DESIGN and XCHECK_BENCH name another revision's design file and x-check bench,
# with paths from the project's root.
xcheck_run() {
  design=$(XCHECK_DESIGN=${XCHECK_DESIGN:-design.json} python3 -c '
import json, os
print(" ".join(json.load(open(os.environ["XCHECK_DESIGN"]))["files"]))')
  xcheck_period=$(XCHECK_DESIGN=${XCHECK_DESIGN:-design.json} python3 -c '
import json, os
print(json.load(open(os.environ["XCHECK_DESIGN"]))["clocks"][0]["period_ns"])')
  printf '%s\n' $models $design ${XCHECK_BENCH:-tb/baroda_cei_xcheck_tb.sv} > $out/xcheck_files.f
  log=$out/poppy_xcheck.log
  code=0
  poppy sim -f $out/xcheck_files.f --top baroda_cei_xcheck_tb --timescale 1ns/1ps --seed 1 \
    +period_ns=$xcheck_period > $log 2>&1 || code=$?
  result=$(verdict $log $code)
  printf '%-28s %s\n' "xcheck" "$result"
  [ "$result" = "BENCH PASS" ]
}

status=0
case $simulator in
  verilator)
    verilator_build
    verilator_runs "$@" || status=1
    ;;
  random)
    verilator_build
    verilator_random || status=1
    ;;
  poppy)
    poppy_runs "$@" || status=1
    ;;
  xcheck)
    xcheck_run || status=1
    ;;
  all)
    verilator_build
    verilator_runs "$@" || status=1
    verilator_random || status=1
    poppy_runs "$@" || status=1
    xcheck_run || status=1
    ;;
  *)
    echo "unknown simulator $simulator"
    exit 2
    ;;
esac
exit $status
