#!/bin/bash
# Lane load enable mutants
#
# Forces each load enable of the lane's pipeline registers high, and then low, and runs the
# workload with the enable activity monitors bound. A stuck-low enable must fail the bench.
# A forced-high one reloads a held value, which the block's ports never show, so it is
# judged by the monitors alone: they fail when the register changes in a cycle whose enable,
# as the monitor states it from the issue bits, was low. The mutants that are known to
# survive are listed in enable_mutants_survivors.txt, and the script fails on a survivor
# missing from that list and on a listed one that is killed.
# Usage: enable_mutants.sh    environment: BENCH_SIM, the command that runs the project's
# simulator on a file list with the bench's top (SIM_BENCH in tools/tools.mk), and BUILD_DIR
# (default build/lane/mutants). SURVIVORS names another list of known survivors.

set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/lane/mutants}

if [ -z "${BENCH_SIM:-}" ]; then
  echo "FAIL: BENCH_SIM is not set; tools/tools.mk names the simulator's bench command"
  exit 1
fi

# file, then the enable as the RTL writes it, one site a line
# A site may take the next line along to be unique, joined by \n.
sites=$(cat <<'SITES'
cei_lane.sv|if (take) begin
cei_lane.sv|if (issued[1]) begin\n        here_2[j] <= here;
cei_lane.sv|.load_normalized (issued[10])
cei_lane.sv|.load_fixed_operands  (issued[11])
SITES
)

# sources of the design and its bench, from the design file
cd "$root"
sources=$(python3 -c '
import json
design = json.load(open("design.json"))
print(" ".join(design["files"] + design["bench"]["files"]))')
period=$(python3 -c '
import json
print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
models=$(ls tb/models/*.sv)

# copy the RTL with one enable replaced, and list the sources with the copy in place
# name, file, enable, replacement
mutate() {
  local name=$1 file=$2 enable=$3 value=$4
  local dir=$build/$name
  mkdir -p "$dir"
  ENABLE="$enable" VALUE="$value" python3 - "rtl/$file" "$dir/$file" <<'EDIT' || return 1
import os, re, sys
text = open(sys.argv[1]).read()
enable = os.environ["ENABLE"].replace("\\n", "\n")
if text.count(enable) != 1:
    sys.exit(f"{sys.argv[1]}: the enable '{enable}' is found {text.count(enable)} times")
condition = re.search(r"\((.*)\)", enable).group(1)
open(sys.argv[2], "w").write(text.replace(enable, enable.replace(condition, os.environ["VALUE"], 1)))
EDIT
  printf '%s\n' $models > "$dir/files.f"
  for source in $sources; do
    if [ "$source" = "rtl/$file" ]; then
      echo "$dir/$file" >> "$dir/files.f"
    else
      echo "$source" >> "$dir/files.f"
    fi
  done
  echo tests/bench/enable_activity.sv >> "$dir/files.f"
}

# run the workload and name what failed it: the bench, the monitors, both or none
judge() {
  local dir=$1
  $BENCH_SIM "$dir/files.f" +test=workload +period_ns=$period > "$dir/run.log" 2>&1
  local bench=0 monitor=0
  if ! grep -qE '^BENCH (PASS|FAIL)' "$dir/run.log"; then
    echo "error"
    return
  fi
  if grep -q '^BENCH FAIL' "$dir/run.log" || ! grep -q '^BENCH PASS' "$dir/run.log"; then
    bench=1
  fi
  if grep -qE 'enable activity: .* changed' "$dir/run.log"; then
    monitor=1
  fi
  case $bench$monitor in
    10) echo "bench" ;;
    01) echo "monitors" ;;
    11) echo "bench and the monitors" ;;
    *) echo "none" ;;
  esac
}

survivor_list=${SURVIVORS:-$here/enable_mutants_survivors.txt}
listed=$(grep -vE '^(#|$)' "$survivor_list" | awk '{print $1}') || {
  echo "FAIL: no list of known survivors"
  exit 1
}

rm -rf "$build"
mkdir -p "$build"
survivors=0
unexpected=0
errors=0
index=0
while IFS='|' read -r file enable; do
  index=$((index + 1))
  for value in "1'b1" "1'b0"; do
    case $value in
      "1'b1") kind=high ;;
      *) kind=low ;;
    esac
    name=$(printf 'site_%02d_%s' $index $kind)
    if ! mutate "$name" "$file" "$enable" "$value"; then
      echo "ERROR $name: no mutant written"
      errors=$((errors + 1))
      continue
    fi
    caught=$(judge "$build/$name")
    known=0
    echo "$listed" | grep -qx "$name" && known=1
    case $kind/$caught in
      low/bench*|high/bench*|high/monitors)
        verdict="killed by the $caught"
        [ $known -eq 1 ] && { verdict="$verdict, but listed as a survivor"; unexpected=$((unexpected + 1)); }
        ;;
      high/none|low/*)
        survivors=$((survivors + 1))
        if [ $known -eq 1 ]; then
          verdict="survived, listed"
        else
          verdict="SURVIVED, not listed"
          unexpected=$((unexpected + 1))
        fi
        ;;
      *) verdict="ERROR, no verdict in the log"; errors=$((errors + 1)) ;;
    esac
    printf '%-14s %-24s %-52s %s\n' "$name" "$file" "${enable%%\\n*}" "$verdict"
  done
done <<< "$sites"

echo "enable mutants: $((index * 2)) run, $survivors survived, $unexpected against the list, $errors without a verdict"
[ $unexpected -eq 0 ] && [ $errors -eq 0 ]
