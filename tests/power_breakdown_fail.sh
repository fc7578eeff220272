#!/bin/sh
# Show that the power breakdown fails on each bad input
#
# tests/power_breakdown_fail.sh RUN WORK
# RUN is a sign-off run folder, WORK a folder under build/ for the bad copies.

set -u

if [ $# -ne 2 ]; then
  echo "usage: tests/power_breakdown_fail.sh RUN WORK"
  exit 1
fi
run=$1
for file in report.json power/instances.tsv layout/final.v; do
  if [ ! -f "$run/$file" ]; then
    echo "power-breakdown-fails: no $run/$file to make the bad copies from"
    exit 1
  fi
done
mkdir -p "$2"
work=$(mktemp -d "$2/cases.XXXXXX")
failed=0

# Make a copy of the run whose files link to the good ones
copy() {
  folder=$work/$1
  mkdir -p "$folder/power" "$folder/layout"
  ln -s "$(realpath "$run/report.json")" "$folder/report.json"
  ln -s "$(realpath "$run/power/instances.tsv")" "$folder/power/instances.tsv"
  ln -s "$(realpath "$run/layout/final.v")" "$folder/layout/final.v"
}

# Replace one file of a copy by the output of a command on the good file
spoil() {
  file=$1
  shift
  rm "$folder/$file"
  "$@" "$run/$file" > "$folder/$file"
}

# Run the breakdown on a copy and expect it to fail with the message given
expect_failure() {
  name=$1
  message=$2
  echo "power-breakdown-fails: running on $name"
  if python3 scripts/power_breakdown.py "$work/$name" --out "$work/$name.tsv" > "$work/$name.log" 2>&1; then
    echo "power-breakdown-fails: $name passed, but must fail"
    failed=1
  elif grep -q "FAIL: .*$message" "$work/$name.log"; then
    echo "power-breakdown-fails: $name failed as it must: $(grep FAIL "$work/$name.log")"
  else
    echo "power-breakdown-fails: $name failed without the message '$message'"
    tail -5 "$work/$name.log"
    failed=1
  fi
}

# Pick rows of the good power table
busiest=$(awk -F '\t' 'NR > 1 && $2 !~ /^fakeram/ && $6 > most { most = $6; line = NR } END { print line }' "$run/power/instances.tsv")
tie=$(awk -F '\t' 'NR > 1 && $1 ~ /^spare_[0-9]+_tie_low$/ { print NR; exit }' "$run/power/instances.tsv")
logic=$(awk -F '\t' 'NR > 1 && $1 ~ /^_[0-9]+_$/ && $2 !~ /^TIE/ { print NR; exit }' "$run/power/instances.tsv")
gate=$(awk -F '\t' 'NR > 1 && $2 ~ /^ICG/ { print NR; exit }' "$run/power/instances.tsv")
flop=$(awk -F '\t' 'NR > 1 && $1 ~ /^u_fit\..*\$_DFF/ { print $1; exit }' "$run/power/instances.tsv")
echo "power-breakdown-fails: bad copies of $run in $work"
echo "power-breakdown-fails: busiest standard cell on line $busiest, spare tie on line $tie, logic cell on line $logic, clock gate on line $gate, register $flop"

# The good copy must pass
copy good
echo "power-breakdown-fails: running on good"
if python3 scripts/power_breakdown.py "$work/good" --out "$work/good.tsv" > "$work/good.log" 2>&1 && [ -s "$work/good.tsv" ]; then
  echo "power-breakdown-fails: good passed as it must"
else
  echo "power-breakdown-fails: good failed"
  tail -5 "$work/good.log"
  failed=1
fi

# Missing files and figures
copy no_instances
rm "$work/no_instances/power/instances.tsv"
expect_failure no_instances "no .*instances.tsv"

copy no_netlist
rm "$work/no_netlist/layout/final.v"
expect_failure no_netlist "no .*final.v"

copy no_report
rm "$work/no_report/report.json"
expect_failure no_report "no .*report.json"

copy no_figure
spoil report.json python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["figures"]["macro_power_mw"]; print(json.dumps(report))'
expect_failure no_figure "no figure macro_power_mw"

# Unparsed lines
copy bad_header
spoil power/instances.tsv sed '1s/total_w/power_w/'
expect_failure bad_header "header"

copy short_line
spoil power/instances.tsv awk -F '\t' -v OFS='\t' "NR == $logic { NF = 5 } { print }"
expect_failure short_line "5 columns"

copy not_number
spoil power/instances.tsv awk -F '\t' -v OFS='\t' "NR == $logic { \$4 = \"n/a\" } { print }"
expect_failure not_number "not a number"

copy row_total
spoil power/instances.tsv awk -F '\t' -v OFS='\t' "NR == $busiest { \$6 = 2 * \$6 } { print }"
expect_failure row_total "total is not internal"

# Totals that do not match sign-off's figures or the netlist
copy deleted_row
spoil power/instances.tsv sed "${busiest}d"
expect_failure deleted_row "does not add up"

copy deleted_tie
spoil power/instances.tsv sed "${tie}d"
expect_failure deleted_tie "netlist cells have no power row"

# Instances without a kind or a unit
copy unknown_name
spoil power/instances.tsv awk -F '\t' -v OFS='\t' "NR == $logic { \$1 = \"mystery_1\" } { print }"
expect_failure unknown_name "mystery_1 .* has no kind"

copy unknown_gate
spoil power/instances.tsv awk -F '\t' -v OFS='\t' "NR == $gate { \$1 = \"u_fit.u_extra_gate\" } { print }"
expect_failure unknown_gate "u_fit.u_extra_gate .* has no kind"

copy unknown_unit
renamed=$(echo "$flop" | sed 's/^u_fit\./u_spare_fit./')
spoil power/instances.tsv awk -F '\t' -v OFS='\t' -v old="$flop" -v new="$renamed" '$1 == old { $1 = new } { print }'
spoil layout/final.v awk -v old="\\\\$flop " -v new="\\\\$renamed " '{ at = index($0, old); if (at) $0 = substr($0, 1, at - 1) new substr($0, at + length(old)); print }'
expect_failure unknown_unit "u_spare_fit, which is no known unit"

if [ $failed -eq 0 ]; then
  rm -rf "$work"
  echo "power-breakdown-fails: every expectation met"
else
  echo "power-breakdown-fails: an expectation was not met, the copies are kept in $work"
fi
exit $failed
