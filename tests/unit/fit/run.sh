#!/bin/bash
# Fit unit test

set -euo pipefail

# take the seed from the first argument, the simulator from SIM as tools/tools.mk sets it
seed=${1:-1}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/fit/unit}
threads=4

if [ -z "${SIM:-}" ]; then
  echo "FAIL: SIM is not set; tools/tools.mk names the simulator"
  exit 1
fi
command -v verilator > /dev/null || { echo "FAIL: verilator not found"; exit 1; }

mkdir -p "$build"
status=0

# write the vectors from the reference model
echo "== vectors, seed $seed"
python3 "$here/make_vectors.py" --seed "$seed" --out "$build/vectors" > "$build/vectors.log"
tail -n 1 "$build/vectors.log"
sets=$(wc -l < "$build/vectors/bench/sets.txt")

# list the sources, once with the package as it stands and once at one lane
sed 's/parameter int LANES = [0-9]*;/parameter int LANES = 1;/' "$root/rtl/cei_pkg.sv" > "$build/cei_pkg_one_lane.sv"
grep -q "LANES = 1;" "$build/cei_pkg_one_lane.sv" || { echo "FAIL: no LANES line in cei_pkg"; exit 1; }
for lanes in package one_lane; do
  if [ "$lanes" = package ]; then
    echo "$root/rtl/cei_pkg.sv" > "$build/files_$lanes.f"
  else
    echo "$build/cei_pkg_one_lane.sv" > "$build/files_$lanes.f"
  fi
  cat >> "$build/files_$lanes.f" <<EOF
$root/rtl/cei_clock_gate.sv
$root/rtl/cei_sram_128x64.sv
$root/tb/models/ICGx1_ASAP7_75t_R.sv
$root/tb/models/fakeram7_128x64.sv
$root/rtl/cei_fit_complex_multiply.sv
$root/rtl/cei_fit_normalize.sv
$root/rtl/cei_fit_cordic.sv
$root/rtl/cei_fit_phase.sv
$root/rtl/cei_fit_residual.sv
$root/rtl/cei_fit_correct.sv
$root/rtl/cei_fit_feeder.sv
$root/rtl/cei_fit_derotate.sv
$root/rtl/cei_fit.sv
$here/cei_fit_tb.sv
EOF
done

plusargs="+vectors=$build/vectors/bench +sets=$sets +seed=$seed"

# report one run from its log and exit status
judge() {
  local name=$1 code=$2 log=$3
  if [ "$code" -eq 0 ] && grep -q "^PASS" "$log"; then
    echo "PASS $name: $(grep '^PASS' "$log")"
  else
    echo "FAIL $name (exit $code), see $log"
    grep -m 5 "ERROR\|FAIL\|Assertion\|rror" "$log" || true
    status=1
  fi
}

# Verilator at each lane count
for lanes in package one_lane; do
  echo "== verilator, $lanes"
  code=0
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j "$threads" \
    -f "$build/files_$lanes.f" --top-module cei_fit_tb -Mdir "$build/verilator_$lanes" \
    > "$build/verilator_${lanes}_build.log" 2>&1 || code=$?
  if [ "$code" -ne 0 ]; then
    echo "FAIL verilator $lanes: build failed, see $build/verilator_${lanes}_build.log"
    status=1
    continue
  fi
  "$build/verilator_$lanes/Vcei_fit_tb" $plusargs > "$build/verilator_$lanes.log" 2>&1 || code=$?
  grep "^fit unit test\|^set 0:" "$build/verilator_$lanes.log" || true
  judge "verilator $lanes" "$code" "$build/verilator_$lanes.log"
done

# see each kind of check fail once on an injected fault
for fault in depth window data; do
  case $fault in
    depth) expect="feed depth" ;;
    window) expect="pilot window" ;;
    data) expect="ERROR.*pilot 5" ;;
  esac
  code=0
  "$build/verilator_package/Vcei_fit_tb" +vectors="$build/vectors/bench" +sets=1 +seed="$seed" +fault=$fault \
    > "$build/fault_$fault.log" 2>&1 || code=$?
  if [ "$code" -ne 0 ] && grep -q "$expect" "$build/fault_$fault.log"; then
    echo "PASS fault $fault: the run failed with \"$(grep -m 1 "$expect" "$build/fault_$fault.log" | cut -c1-90)\""
  else
    echo "FAIL fault $fault: the run did not fail as expected (exit $code), see $build/fault_$fault.log"
    status=1
  fi
done

# see the hold checks fail on each load condition forced high
# A mutant copy of the RTL loads one group in every cycle. That only reloads held values
# unless the testbench fills the registers ahead of the group, and the run must fail on that
# group alone.
mutate() {
  python3 - "$@" <<'PYTHON'
import sys
source, target, old, new = sys.argv[1:]
text = open(source).read()
if text.count(old) != 1:
    sys.exit(f"{source}: {text.count(old)} matches of {old!r}, expected 1")
open(target, "w").write(text.replace(old, new))
PYTHON
}

while IFS='@' read -r name file old new group; do
  mutant="$build/mutant_$name"
  mkdir -p "$mutant"
  code=0
  mutate "$root/rtl/$file" "$mutant/$file" "$old" "$new" || code=$?
  sed "s#^$root/rtl/$file\$#$mutant/$file#" "$build/files_package.f" > "$mutant/files.f"
  grep -q "^$mutant/$file\$" "$mutant/files.f" || code=1
  if [ "$code" -eq 0 ]; then
    verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j "$threads" \
      -f "$mutant/files.f" --top-module cei_fit_tb -Mdir "$mutant/verilator" > "$mutant/build.log" 2>&1 || code=$?
  fi
  if [ "$code" -ne 0 ]; then
    echo "FAIL mutant $name: no build, see $mutant"
    status=1
    continue
  fi
  "$mutant/verilator/Vcei_fit_tb" +vectors="$build/vectors/bench" +sets=2 +seed="$seed" > "$mutant/run.log" 2>&1 || code=$?
  others=$(grep "changed while its stage took no item" "$mutant/run.log" | grep -v "\.$group " | head -1 || true)
  if [ "$code" -ne 0 ] && grep -q "\.$group changed while its stage took no item" "$mutant/run.log" && [ -z "$others" ]; then
    echo "PASS mutant $name: the run failed with \"$(grep -m 1 "changed while" "$mutant/run.log" | cut -c1-90)\""
  else
    echo "FAIL mutant $name: the run did not fail on $group alone (exit $code), see $mutant/run.log"
    status=1
  fi
done <<'MUTANTS'
products@cei_fit.sv@assign product_load = operand_valid | feed_first | feed_second;@assign product_load = 1'b1;@hold_products
sum@cei_fit_normalize.sv@if (partial_valid) begin@if (1'b1) begin@hold_sum
det@cei_fit_normalize.sv@if (sum_valid) begin@if (1'b1) begin@hold_det
shifted@cei_fit_cordic.sv@if (det_valid) begin@if (1'b1) begin@hold_shifted
stage_0@cei_fit_cordic.sv@if (start_valid) begin@if (1'b1) begin@hold_stage_0
stages@cei_fit_cordic.sv@if (stage_valid[stage - 1]) begin@if (1'b1) begin@g_hold_stage\[[0-9]*\]\.hold_stage
tail@cei_fit_cordic.sv@if (shared_done) begin@if (1'b1) begin@hold_tail
theta@cei_fit_residual.sv@if (angle_valid)@if (1'b1)@hold_theta
digit@cei_fit_correct.sv@if (forming[1] || running) begin@if (1'b1) begin@hold_digit
pair@cei_fit_correct.sv@    if (running) begin@    if (1'b1) begin@hold_pair
MUTANTS

# the team simulator, four-state, two lanes
echo "== $SIM"
code=0
$SIM -f "$build/files_package.f" --top cei_fit_tb --seed "$seed" $plusargs > "$build/sim.log" 2>&1 || code=$?
judge "$SIM" "$code" "$build/sim.log"

exit $status
