#!/bin/sh
# Show that the bin depth check fails on bad inputs
#
# tests/bin_depth_fail.sh
# DESIGN and OUT as for tests/bin_depth.sh. The workload run is built and run once, and
# must pass with the bin_depth row of signoff/pending listed. Its log is then judged again
# with bad inputs, each of which must fail with its own message:
#   - a copy of signoff/pending without the row (a miss that is not listed);
#   - the limit at and above the measured figure while the row is listed (a listed row
#     whose target is met must be taken out);
#   - copies of the run log without the bench's verdict, with an error line, without the
#     worst figure, with an unparsed figure and with no word seen.

set -u
cd "$(dirname "$0")/.."
design=${DESIGN:-design.json}
out=${OUT:-build/bin_depth_fails}
mkdir -p $out
failed=0

# the good run: over the limit, listed
if DESIGN=$design OUT=$out sh tests/bin_depth.sh run > $out/good.log 2>&1 \
    && grep -q '^bin depth: LISTED ' $out/good.log; then
  echo "bin-depth-fails: the run with the row listed passed: $(grep '^bin depth: LISTED' $out/good.log)"
else
  echo "bin-depth-fails: the run with the row listed did not pass as LISTED"
  tail -5 $out/good.log
  exit 1
fi
worst=$(sed -nE 's/^bin depth: worst ([0-9]+) cycles .*/\1/p' $out/run.log | tail -1)

# Judge the good run's log with one input changed and expect the failure named
# name, message, then the environment settings
expect_failure() {
  name=$1
  message=$2
  shift 2
  if env "$@" DESIGN=$design sh tests/bin_depth.sh judge > $out/$name.log 2>&1; then
    echo "bin-depth-fails: $name passed, but must fail"
    failed=1
  elif grep -q "^bin depth: FAIL.*$message" $out/$name.log; then
    echo "bin-depth-fails: $name failed as it must: $(grep '^bin depth: FAIL' $out/$name.log)"
  else
    echo "bin-depth-fails: $name failed without the message '$message'"
    tail -5 $out/$name.log
    failed=1
  fi
}

# the pending list without the row
grep -v '^bin_depth' signoff/pending > $out/pending_without_row || true
expect_failure pending_without_row "not listed in $out/pending_without_row" \
  OUT=$out PENDING=$out/pending_without_row

# the limit at and above the measured figure, with the row listed
expect_failure limit_at_figure "take the row out" OUT=$out LIMIT=$worst
expect_failure limit_above_figure "take the row out" OUT=$out LIMIT=$((worst + 1))

# Make a copy of the run log changed by a sed script, with the run's exit status
spoil() {
  mkdir -p $out/$1
  sed -E "$2" $out/run.log > $out/$1/run.log
  cp $out/run.status $out/$1/run.status
}

spoil no_verdict '/^BENCH PASS/d'
expect_failure no_verdict "no verdict" OUT=$out/no_verdict
spoil error_line '$a %Error: tests/bench/bin_depth.sv:1: bin depth: planted error'
expect_failure error_line "1 error lines" OUT=$out/error_line
spoil no_worst '/^bin depth: worst /d'
expect_failure no_worst "missing or unparsed" OUT=$out/no_worst
spoil unparsed_figure 's/^(bin depth: best )[0-9]+ cycles/\1thirty-two cycles/'
expect_failure unparsed_figure "missing or unparsed" OUT=$out/unparsed_figure
spoil no_word 's/^bin depth: words [0-9]+ in [0-9]+ sets/bin depth: words 0 in 0 sets/'
expect_failure no_word "no fresh word seen" OUT=$out/no_word

exit $failed
