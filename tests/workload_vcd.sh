#!/bin/sh
# Workload run that dumps the block's ports for synthesis
#
# tests/workload_vcd.sh VCD
# DESIGN names another grade's design file, whose first clock sets the period, and OUT the
# build folder, with paths from the project's root.

set -eu

cd "$(dirname "$0")/.."
design=${DESIGN:-design.json}
out=${OUT:-build/workload_vcd}
vcd=$1
mkdir -p $out "$(dirname "$vcd")"

sources=$(DESIGN=$design python3 -c '
import json, os
design = json.load(open(os.environ["DESIGN"]))
print(" ".join(design["files"] + design["bench"]["files"]))')
period=$(DESIGN=$design python3 -c '
import json, os
print(json.load(open(os.environ["DESIGN"]))["clocks"][0]["period_ns"])')
models=$(ls tb/models/*.sv)

echo "building the bench with a port dump in Verilator"
verilator --binary --timing --trace -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --top-module baroda_cei_tb \
  -Mdir $out/verilator -o bench $models $sources tests/bench/port_dump.sv > $out/build.log 2>&1 || {
  tail -30 $out/build.log
  echo "BUILD FAIL"
  exit 1
}

# Run the workload test and keep its ports
echo "running the workload test"
code=0
$out/verilator/bench +test=workload +period_ns=$period +port_dump=$vcd > $out/run.log 2>&1 || code=$?
if [ $code -ne 0 ] || ! grep -q '^BENCH PASS' $out/run.log || [ ! -s "$vcd" ]; then
  tail -20 $out/run.log
  echo "workload vcd: FAIL, exit $code"
  exit 1
fi
echo "workload vcd: $(wc -c < "$vcd") bytes in $vcd"
