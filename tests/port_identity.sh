#!/bin/sh
# Port identity against a reference tree
#
# tests/port_identity.sh REFERENCE [RUN...]
# REFERENCE is the root of another copy of the project, such as an export of the last
# release, whose RTL and bench must give the same port values as this tree's. RUN is one
# plusargs entry of the design file's bench (default: the workload, replay and cases tests).
# DESIGN names the design file and OUT the build folder, with paths from the project's root.

set -eu

cd "$(dirname "$0")/.."
[ $# -ge 1 ] || { echo "usage: tests/port_identity.sh REFERENCE [RUN...]"; exit 2; }
reference=$(cd "$1" && pwd)
shift
design=${DESIGN:-design.json}
out=${OUT:-build/port_identity}
if [ $# -eq 0 ]; then
  set -- +test=workload +test=replay +test=cases
fi
mkdir -p $out
out=$(cd $out && pwd)
period=$(DESIGN=$design python3 -c '
import json, os
print(json.load(open(os.environ["DESIGN"]))["clocks"][0]["period_ns"])')

# Build one tree's bench with the port dump bound
# tree name, root
build() {
  echo "building the $1 bench with the port dump in Verilator"
  sources=$(cd $2 && DESIGN=$design python3 -c '
import json, os
design = json.load(open(os.environ["DESIGN"]))
print(" ".join(design["files"] + design["bench"]["files"]))')
  (cd $2 && verilator --binary --timing --trace -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps --top-module baroda_cei_tb \
    -Mdir $out/$1/verilator -o bench tb/models/*.sv $sources tests/bench/port_dump.sv) \
    > $out/$1/build.log 2>&1 || {
    tail -30 $out/$1/build.log
    echo "port identity: BUILD FAIL ($1)"
    exit 1
  }
}

# Run one test in one tree and keep its dump
# The bench reads its cases from the tree's root.
# tree name, root, plusargs, run name
dump() {
  code=0
  (cd $2 && $out/$1/verilator/bench $3 +verilator+error+limit+100 +period_ns=$period +port_dump=$out/$1/$4.vcd) \
    > $out/$1/$4.log 2>&1 || code=$?
  last=$(grep -E '^BENCH (PASS|FAIL)' $out/$1/$4.log | tail -1 || true)
  if [ $code -ne 0 ] || [ "$last" != "BENCH PASS" ] || [ ! -s $out/$1/$4.vcd ]; then
    echo "port identity: $4 in the $1 tree gave ${last:-no verdict}, exit $code"
    return 1
  fi
}

mkdir -p $out/reference $out/current
build reference $reference
build current .

failed=0
first=""
for run in "$@"; do
  plusargs=$(echo "$run" | tr ',' ' ')
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g; s/=/_/g')
  start=$(date +%s.%N)
  if dump reference $reference "$plusargs" $name && dump current $(pwd) "$plusargs" $name; then
    result=$(python3 tests/port_compare.py $out/reference/$name.vcd $out/current/$name.vcd) || failed=1
    [ -n "$first" ] || first=$name
  else
    result="not compared"
    failed=1
  fi
  printf '%-20s %7.1f s  %s\n' "$name" "$(echo "$(date +%s.%N) - $start" | bc)" "$result"
done

# Show that the comparison fails on a dump with one value changed
# The first change of model_data after time zero gets its lowest bit inverted.
if [ -n "$first" ]; then
  awk 'BEGIN { done = 0; code = "" }
       /^ *\$scope / { depth++; scope[depth] = $3 }
       /^ *\$upscope/ { depth-- }
       /^ *\$var / && depth == 2 && scope[2] == "dut" && $5 == "model_data" { code = $4 }
       /^#/ { after = ($0 != "#0") }
       !done && after && code != "" && $1 ~ /^b[01]+$/ && $2 == code {
         bits = $1; n = length(bits); flip = substr(bits, n, 1) == "0" ? "1" : "0"
         $0 = substr(bits, 1, n - 1) flip " " $2; done = 1 }
       { print }
       END { if (!done) exit 1 }' $out/current/$first.vcd > $out/spoiled.vcd \
    || { echo "port identity: no model_data change to spoil in the $first dump"; failed=1; }
  if python3 tests/port_compare.py $out/reference/$first.vcd $out/spoiled.vcd > $out/spoiled.log; then
    echo "port identity: the comparison passed a spoiled dump"
    failed=1
  else
    grep -m 1 'time' $out/spoiled.log || true
    echo "port identity: the comparison failed on the spoiled $first dump as it must"
  fi
  rm -f $out/spoiled.vcd
fi

if [ $failed -eq 0 ]; then
  echo "port identity: PASS"
else
  echo "port identity: FAIL"
fi
exit $failed
