#!/bin/sh
# Show that each target check fails on a bad input
#
# tests/targets_fail.sh CHECK_TARGETS_ARGUMENTS...

set -u

cases=tests/cases/targets
failed=0

# Run the check with one input swapped for a bad one and expect the named failure
expect_failure() {
  option=$1
  file=$2
  target=$3
  shift 3
  arguments=$(echo "$ARGUMENTS" | sed "s|$option [^ ]*|$option $file|")
  if python3 scripts/check_targets.py $arguments > build/targets_fail.log 2>&1; then
    echo "targets-fails: $target passed on $file"
    failed=1
  elif grep -q "^targets: FAIL $target:" build/targets_fail.log; then
    echo "targets-fails: $target failed on $file, as it must"
  else
    echo "targets-fails: $target did not report a failure on $file"
    cat build/targets_fail.log
    failed=1
  fi
}

ARGUMENTS="$*"
expect_failure --freeze $cases/freeze_crowded.rpt utilization
expect_failure --netlist $cases/netlist_slvt.v slvt_share
expect_failure --clocks $cases/clocks_skewed.txt skew_clk
expect_failure --clocks $cases/clocks_skewed.txt insertion_match
expect_failure --route-use $cases/route_use_crowded.txt channel_overflow
expect_failure --route-use $cases/route_use_crowded.txt channel_use
expect_failure --sram-pins $cases/sram_pins_open.txt sram_pins

# A listed miss of a target that passes must fail, so that the row is taken out
if python3 scripts/check_targets.py $ARGUMENTS --misses $cases/misses_passing.txt > build/targets_fail.log 2>&1; then
  echo "targets-fails: a listed miss of slvt_share passed although the target is met"
  failed=1
elif grep -q "^targets: FAIL slvt_share: .* lists it as a miss" build/targets_fail.log; then
  echo "targets-fails: a listed miss of a met target failed, as it must"
else
  echo "targets-fails: a listed miss of a met target did not report a failure"
  cat build/targets_fail.log
  failed=1
fi
exit $failed
