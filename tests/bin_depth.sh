#!/bin/sh
# Workload run with the bin depth monitor bound, judged against the 28-cycle limit
#
# tests/bin_depth.sh [run|judge]
# DESIGN names another grade's design file, whose first clock sets the period, and OUT the
# build folder. With "judge" the script takes OUT's run.log from an earlier run instead of
# building and running the bench again. PENDING names the pending list (signoff/pending)
# and LIMIT the limit in cycles (28); both are there to show the judgement failing on bad
# inputs (tests/bin_depth_fail.sh).
#
# The figure judged is the worst depth, counting each bin from the smoothed-bank read of
# the earlier of its pilots to its fresh word in the east output register. Over the limit,
# it fails unless signoff/pending has a row whose key is bin_depth, and then prints LISTED
# and passes; at or under the limit a listed row fails, so that the row is taken out.

set -eu
cd "$(dirname "$0")/.."
design=${DESIGN:-design.json}
out=${OUT:-build/bin_depth}
pending=${PENDING:-signoff/pending}
limit=${LIMIT:-28}
mode=${1:-run}
case $mode in
  run|judge) ;;
  *)
    echo "bin depth: FAIL, unknown mode $mode, expected run or judge"
    exit 2
    ;;
esac
mkdir -p $out

if [ "$mode" = run ]; then
  # the bench of the design file with the monitor added
  sources=$(DESIGN=$design python3 -c '
import json, os
design = json.load(open(os.environ["DESIGN"]))
print(" ".join(design["files"] + design["bench"]["files"]))')
  period=$(DESIGN=$design python3 -c '
import json, os
print(json.load(open(os.environ["DESIGN"]))["clocks"][0]["period_ns"])')
  models=$(ls tb/models/*.sv)
  echo "building the bench with the bin depth monitor ($design)"
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps --top-module baroda_cei_tb \
    -Mdir $out/verilator -o bench $models $sources tests/bench/bin_depth.sv > $out/build.log 2>&1 || {
    tail -30 $out/build.log
    echo "bin depth: FAIL, the bench did not build"
    exit 1
  }

  echo "running the workload test at $period ns"
  code=0
  $out/verilator/bench +test=workload +verilator+error+limit+1000 +period_ns=$period > $out/run.log 2>&1 || code=$?
  echo $code > $out/run.status
fi

# judge the run
log=$out/run.log
if [ ! -f $log ] || [ ! -f $out/run.status ]; then
  echo "bin depth: FAIL, no run log in $out"
  exit 1
fi
code=$(cat $out/run.status)
last=$(grep -E '^BENCH (PASS|FAIL)' $log | tail -1 || true)
errors=$(grep -cE '%Error|^ERROR|Assertion failed' $log || true)
if [ "$last" != "BENCH PASS" ] || [ "$code" != 0 ] || [ "$errors" -ne 0 ]; then
  echo "bin depth: FAIL, ${last:-no verdict}, exit $code, $errors error lines"
  grep -E '%Error|^ERROR|Assertion failed' $log | head -5 || true
  exit 1
fi
grep '^bin depth: ' $log

# figures: worst over the earlier pilot, later pilot only (over all bins and over those between
# two pilots), best, and the word count
figure() {
  sed -nE "s/^bin depth: $1 ([0-9]+) cycles \(bin ([0-9]+) of set ([0-9]+), from the read of pilot ([0-9]+),.*/\\$2/p" $log | tail -1
}
words=$(sed -nE 's/^bin depth: words ([0-9]+) in ([0-9]+) sets.*/\1/p' $log | tail -1)
sets=$(sed -nE 's/^bin depth: words ([0-9]+) in ([0-9]+) sets.*/\2/p' $log | tail -1)
worst=$(figure worst 1)
worst_bin=$(figure worst 2)
worst_pilot=$(figure worst 4)
later=$(figure "later pilot only worst" 1)
later_bin=$(figure "later pilot only worst" 2)
between=$(figure "interpolated bins later pilot only worst" 1)
between_bin=$(figure "interpolated bins later pilot only worst" 2)
best=$(figure best 1)
best_bin=$(figure best 2)
for value in "$words" "$sets" "$worst" "$worst_bin" "$worst_pilot" "$later" "$later_bin" "$between" "$between_bin" \
  "$best" "$best_bin"; do
  case $value in
    ''|*[!0-9]*)
      echo "bin depth: FAIL, a figure is missing or unparsed in $log"
      exit 1
      ;;
  esac
done
if [ "$words" -eq 0 ] || [ "$sets" -eq 0 ]; then
  echo "bin depth: FAIL, no fresh word seen ($words words in $sets sets)"
  exit 1
fi
case $limit in
  ''|*[!0-9]*)
    echo "bin depth: FAIL, limit '$limit' is not a number of cycles"
    exit 1
    ;;
esac

# the pending row, a line starting with the key; the rest is the reason
row=""
if [ -f "$pending" ]; then
  row=$(grep -E '^bin_depth([[:space:]]|$)' "$pending" | head -1 || true)
fi
summary="worst $worst cycles (bin $worst_bin, from the read of pilot $worst_pilot), later pilot only worst $later (bin $later_bin; $between at bin $between_bin over the bins between two pilots), best $best (bin $best_bin), over $words words in $sets sets"
if [ "$worst" -gt "$limit" ]; then
  if [ -n "$row" ]; then
    reason=$(echo "$row" | sed -E 's/^bin_depth[[:space:]]*//')
    echo "bin depth: LISTED $summary, over the limit of $limit cycles; $pending: $reason"
    exit 0
  fi
  echo "bin depth: FAIL $summary, over the limit of $limit cycles and not listed in $pending"
  exit 1
fi
if [ -n "$row" ]; then
  echo "bin depth: FAIL $summary, within the limit of $limit cycles, but $pending lists bin_depth; take the row out"
  exit 1
fi
echo "bin depth: pass $summary, within the limit of $limit cycles"
