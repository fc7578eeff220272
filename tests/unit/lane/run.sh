#!/bin/bash
# Lane unit test
#
# Runs the lane and reciprocal testbenches in the simulator named by $SIM (set in
# tools/tools.mk), and in Verilator at the package's LANES and at one lane.
# Usage: run.sh [seed]    environment: SIM, BUILD_DIR (default build/lane/unit)

set -uo pipefail

seed=${1:-1}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/lane/unit}
units=400
sets=8

if [ -z "${SIM:-}" ]; then
  echo "FAIL: SIM is not set; tools/tools.mk names the simulator"
  exit 1
fi
command -v verilator > /dev/null || { echo "FAIL: verilator not found"; exit 1; }

mkdir -p "$build"
passed=0
failed=0

# judge a log by its own closing count
judge() {
  local name=$1 status=$2 log=$3
  local line
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
  if [ "$status" -eq 0 ] && [ -n "$line" ] && [ "${line#* passed, }" = "0 failed" ]; then
    echo "PASS $name: $line"
    passed=$((passed + 1))
  else
    echo "FAIL $name: exit $status, ${line:-no closing count} (see $log)"
    failed=$((failed + 1))
  fi
}

# write the vectors from the reference model and check them against the lane's reading
echo "== vectors, seed $seed"
vectors=$build/vectors
rm -rf "$vectors"
if ! python3 "$root/model/cei_model.py" unit lane --seed "$seed" --count $units --out "$vectors" > "$build/model.log" 2>&1; then
  echo "FAIL: the model wrote no lane vectors (see $build/model.log)"
  exit 1
fi
if ! python3 "$here/lane_vectors.py" --seed "$seed" --sets $sets --out "$vectors" > "$build/vectors.log" 2>&1; then
  tail -n 5 "$build/vectors.log"
  echo "FAIL: lane vectors (see $build/vectors.log)"
  exit 1
fi
tail -n 1 "$build/vectors.log"

# list the sources, once with the package as it stands and once at one lane
sed 's/parameter int LANES = [0-9]*;/parameter int LANES = 1;/' "$root/rtl/cei_pkg.sv" > "$build/cei_pkg_one_lane.sv"
grep -q "LANES = 1;" "$build/cei_pkg_one_lane.sv" || { echo "FAIL: no LANES line in cei_pkg"; exit 1; }
for lanes in package one_lane; do
  if [ "$lanes" = package ]; then
    echo "$root/rtl/cei_pkg.sv" > "$build/lane_$lanes.f"
  else
    echo "$build/cei_pkg_one_lane.sv" > "$build/lane_$lanes.f"
  fi
  cat >> "$build/lane_$lanes.f" <<LIST
$root/tb/models/ICGx1_ASAP7_75t_R.sv
$root/rtl/cei_clock_gate.sv
$root/rtl/cei_lane_multiply.sv
$root/rtl/cei_lane_gram.sv
$root/rtl/cei_lane_determinant.sv
$root/rtl/cei_lane_divide_step.sv
$root/rtl/cei_lane_reciprocal.sv
$root/rtl/cei_lane_adjugate.sv
$root/rtl/cei_lane_coefficient.sv
$root/rtl/cei_lane.sv
$here/cei_lane_tb.sv
LIST
done
cat > "$build/reciprocal.f" <<LIST
$root/rtl/cei_lane_divide_step.sv
$root/rtl/cei_lane_reciprocal.sv
$here/cei_lane_reciprocal_tb.sv
LIST
plusargs="+vectors=$vectors +units=$units +sets=$sets +seed=$seed"

# run in the simulator
echo "== simulator"
log=$build/sim_lane.log
$SIM -f "$build/lane_package.f" --top cei_lane_tb --seed "$seed" $plusargs > "$log" 2>&1
judge "cei_lane_tb simulator" $? "$log"
grep -E '^lane test: [0-9]+ words' "$log"
log=$build/sim_reciprocal.log
$SIM -f "$build/reciprocal.f" --top cei_lane_reciprocal_tb --seed "$seed" > "$log" 2>&1
judge "cei_lane_reciprocal_tb simulator" $? "$log"

# build and run in Verilator
verilate() {
  local name=$1 top=$2 list=$3
  shift 3
  local dir=$build/verilator/$name
  mkdir -p "$dir"
  echo "== Verilator, $name"
  if verilator --binary --timing --assert -Wno-fatal --timescale 1ns/1ps -j 4 --top-module "$top" \
       -Mdir "$dir/obj" -f "$list" -o "$top" > "$dir/build.log" 2>&1; then
    "$dir/obj/$top" "$@" > "$dir/run.log" 2>&1
    judge "$top Verilator, $name" $? "$dir/run.log"
    grep -E '^lane test: [0-9]+ words' "$dir/run.log"
  else
    echo "FAIL $top Verilator, $name: build failed (see $dir/build.log)"
    failed=$((failed + 1))
  fi
}

verilate lanes_package cei_lane_tb "$build/lane_package.f" $plusargs
verilate lanes_one cei_lane_tb "$build/lane_one_lane.f" $plusargs
verilate reciprocal cei_lane_reciprocal_tb "$build/reciprocal.f"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
