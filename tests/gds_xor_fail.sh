#!/bin/sh
# Show that the GDS XOR finds a moved wire and a moved via in their windows
#
# sh tests/gds_xor_fail.sh BASE.gds FOLDER

set -u

base=$1
folder=$2
grid="--die 272.16 136.08 --grid 28 14 --border 1.0"
failed=0

if [ -z "${PYTHON_EXE:-}" ]; then
  echo "gds-xor-fails: FAIL, PYTHON_EXE is not set"
  exit 1
fi
if [ ! -f "$base" ]; then
  echo "gds-xor-fails: FAIL, no base GDS at $base"
  exit 1
fi
rm -rf "$folder"
mkdir -p "$folder"

# Make the copies
echo "gds-xor-fails: copying $base into $folder"
if ! $PYTHON_EXE tests/gds_xor_copy.py $grid "$base" "$folder"; then
  echo "gds-xor-fails: FAIL, the copies could not be made"
  exit 1
fi

# Compare the unchanged copy, which must pass
echo "gds-xor-fails: comparing the unchanged copy"
if $PYTHON_EXE scripts/gds_xor.py $grid --same --out "$folder/control.txt" "$base" "$folder/control.gds" \
    > "$folder/control.log" 2>&1; then
  echo "gds-xor-fails: the unchanged copy passed, as it must"
else
  echo "gds-xor-fails: the unchanged copy failed"
  tail -5 "$folder/control.log"
  failed=1
fi

# Compare a moved copy, which must fail in exactly its window and on its layer
expect_window() {
  name=$1
  layer=$2
  echo "gds-xor-fails: comparing $name.gds, expecting window $(tr ' ' , < "$folder/$name.window") on $layer"
  if $PYTHON_EXE scripts/gds_xor.py $grid --same --out "$folder/$name.txt" "$base" "$folder/$name.gds" \
      > "$folder/$name.log" 2>&1; then
    echo "gds-xor-fails: $name.gds passed"
    failed=1
    return
  fi
  if ! grep -q "^gds xor: FAIL the layouts differ in " "$folder/$name.log"; then
    echo "gds-xor-fails: $name.gds failed without naming the windows"
    tail -5 "$folder/$name.log"
    failed=1
    return
  fi
  grep "^gds xor: FAIL" "$folder/$name.log"
  found=$(awk '$3 == "differs" { print $1, $2 }' "$folder/$name.txt")
  expected=$(cat "$folder/$name.window")
  if [ "$found" != "$expected" ]; then
    echo "gds-xor-fails: $name.gds differs in windows '$found', not in '$expected' alone"
    failed=1
    return
  fi
  layers=$(awk '$3 == "differs" { print $4 }' "$folder/$name.txt")
  case ",$layers," in
    *",$layer,"*)
      echo "gds-xor-fails: $name.gds failed in window $(echo $found | tr ' ' ,) on $layers, as it must" ;;
    *)
      echo "gds-xor-fails: $name.gds differs on $layers, without $layer"
      failed=1 ;;
  esac
}

expect_window wire_moved 30/0
expect_window via_moved 25/0

# Give files that must be refused before any comparison
expect_refusal() {
  file=$1
  message=$2
  if $PYTHON_EXE scripts/gds_xor.py $grid "$base" "$file" > "$folder/refusal.log" 2>&1; then
    echo "gds-xor-fails: $file was compared"
    failed=1
  elif grep -q "^gds xor: FAIL $message" "$folder/refusal.log"; then
    echo "gds-xor-fails: $(grep '^gds xor: FAIL' "$folder/refusal.log"), as it must"
  else
    echo "gds-xor-fails: $file was refused without '$message'"
    tail -3 "$folder/refusal.log"
    failed=1
  fi
}

echo "not a layout" > "$folder/text.gds"
expect_refusal "$folder/missing.gds" ".*missing"
expect_refusal "$folder/text.gds" "cannot read"
expect_refusal "$folder/other_top.gds" "the top cells differ"
expect_refusal "$folder/other_dbu.gds" "the database units differ"

if [ $failed -ne 0 ]; then
  echo "gds-xor-fails: FAIL"
else
  echo "gds-xor-fails: PASS"
fi
exit $failed
