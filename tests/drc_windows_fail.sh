#!/bin/sh
# Window counter: a passing draw is counted, every faulty draw is refused
set -u
out=${1:-build/tests/drc_windows}
counter="$PYTHON_EXE scripts/drc_windows.py --die 272.16 136.08 --grid 28 14"
$PYTHON_EXE tests/drc_windows_case.py "$out" || exit 1
status=0

# Count the passing draw and write its record
echo "drc windows fail: good draw, expected to pass"
if ! $counter --seed 1 --stream-log "$out/gds.log" --record "$out/good.txt" "$out/good"; then
  echo "drc windows fail: FAIL the good draw was refused"; status=1
elif ! grep -q "^window 3 4 markers 2 M1.S.2=2$" "$out/good.txt" || ! grep -q "^margin_markers 1$" "$out/good.txt"; then
  echo "drc windows fail: FAIL the good draw's record holds the wrong markers"; status=1
fi

# Refuse each faulty draw
for case in check_failed no_figures no_report no_marker_database window_missing markers_short marker_unread; do
  echo "drc windows fail: $case, expected to fail"
  if $counter --seed 1 --stream-log "$out/gds.log" --record "$out/$case.txt" "$out/$case"; then
    echo "drc windows fail: FAIL $case was counted"; status=1
  fi
done

# Refuse a record whose stream wrote another GDS
echo "drc windows fail: other GDS, expected to fail"
if $counter --seed 1 --stream-log "$out/gds_other.log" --record "$out/other.txt" "$out/good"; then
  echo "drc windows fail: FAIL a draw was tied to a GDS that it did not read"; status=1
fi

# Refuse a failed draw among passing ones
echo "drc windows fail: a failed draw among good ones, expected to fail"
if $counter "$out/good" "$out/check_failed"; then
  echo "drc windows fail: FAIL a failed draw was counted with others"; status=1
fi

[ $status -eq 0 ] && echo "drc windows fail: PASS every faulty draw was refused"
exit $status
