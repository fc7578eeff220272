#!/usr/bin/env bash
# Control unit tests

set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD:-$root/build/ctrl/unit}
verilator=${VERILATOR:-verilator}

# The simulator command comes from tools/tools.mk, which sets SIM.
if [ -z "${SIM:-}" ]; then
  echo "run.sh: SIM is not set, no simulator to run" >&2
  exit 1
fi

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

for bench in axi control; do
  top=${bench}_tb

  # run in the simulator
  dir=$build/sim/$bench
  mkdir -p "$dir"
  echo "run $top in the simulator"
  (cd "$dir" && $SIM -F "$here/$bench.f" --top "$top") > "$dir/run.log" 2>&1
  judge "$top simulator" $? "$dir/run.log"

  # build and run in Verilator
  dir=$build/verilator/$bench
  mkdir -p "$dir"
  echo "run $top in Verilator"
  if "$verilator" --binary --timing -Wno-fatal -j 2 --top-module "$top" -Mdir "$dir/obj" \
       -F "$here/$bench.f" > "$dir/build.log" 2>&1; then
    "$dir/obj/V$top" > "$dir/run.log" 2>&1
    judge "$top Verilator" $? "$dir/run.log"
  else
    echo "FAIL $top Verilator: build failed (see $dir/build.log)"
    failed=$((failed + 1))
  fi
done

# run the top with one pilot pair, from the design's own file list
dir=$build/smoke
mkdir -p "$dir"
{
  echo "+incdir+$here"
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json" \
    | sed "s|^|$root/|"
  ls "$root"/tb/models/*.sv
  echo "$here/smoke_tb.sv"
} > "$dir/files.f"

echo "run smoke_tb in the simulator"
(cd "$dir" && $SIM -f "$dir/files.f" --top smoke_tb) > "$dir/sim.log" 2>&1
judge "smoke_tb simulator" $? "$dir/sim.log"
grep -E '^smoke_tb: (first_coef_cycles|set_cycles)' "$dir/sim.log"

echo "run smoke_tb in Verilator"
if "$verilator" --binary --timing -Wno-fatal -j 2 --top-module smoke_tb -Mdir "$dir/obj" \
     -f "$dir/files.f" > "$dir/build.log" 2>&1; then
  "$dir/obj/Vsmoke_tb" > "$dir/verilator.log" 2>&1
  judge "smoke_tb Verilator" $? "$dir/verilator.log"
else
  echo "FAIL smoke_tb Verilator: build failed (see $dir/build.log)"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
