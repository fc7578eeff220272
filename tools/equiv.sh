#!/bin/sh
# Equivalence of the layout's netlist with the RTL, by eqcheck
#
# tools/equiv.sh WORK NETLIST HINTS RTL...
# WORK must not be reached through a symbolic link; the inputs go one folder below it.

set -eu

work=$(realpath -m "$1")
netlist=$2
hints=$3
shift 3
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
top=baroda_cei

rm -rf "$work"
mkdir -p "$work/in"

# Gather the slow-corner libraries, unpacked
libs=""
for vt in LVT RVT SLVT; do
  for file in $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_*.lib.gz; do
    case $file in
      *SEQ*.gz) continue ;;
      *.gz) name=$(basename "$file" .gz); gunzip -c "$file" > "$work/in/$name" ;;
      *) name=$(basename "$file"); cp "$file" "$work/in/$name" ;;
    esac
    libs="$libs in/$name"
  done
done
for macro in fakeram7_64x28 fakeram7_128x64 fakeram_256x64 fakeram7_256x32; do
  cp "$lib_dir/$macro.lib" "$work/in/$macro.lib"
  libs="$libs in/$macro.lib"
done
echo "equiv: $(echo $libs | wc -w) libraries"

# Write the reference without the scan outputs, which the RTL ties low
lib_args=""
for lib in $libs; do
  lib_args="$lib_args --lib $work/$lib"
done
gatesyn ref --top $top $lib_args --remove-port scan_out --findings "$work/findings.txt" \
  -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }
echo "equiv: reference written, $(wc -l < "$work/findings.txt") findings"

# Copy the netlist without its scan outputs
# EQUIV_RENAME may name a list of spare flops that hold registers of the RTL; the copy
# gives them the synthesized netlist's names, since the search pairs new registers by name.
python3 scripts/remove_ports.py "$netlist" $top "$work/in/net.v" scan_out
if [ -n "${EQUIV_RENAME:-}" ]; then
  python3 scripts/rename_cells.py "$work/in/net.v" "$EQUIV_RENAME" "$work/in/renamed.v"
  mv "$work/in/renamed.v" "$work/in/net.v"
fi
cp -r "$hints" "$work/in/hints"

# Write the job
# Both clocks are listed, and with two clocks the pulse guard is off, so glitches and
# crossings are left to sign-off. scan_en is held at 0, which is functional mode. The
# reference holds x where a read can pass an array's end (the findings name them), so an
# x there may be any value. Mode settled lets registers be merged or copied; with golden_x
# free it found no relation between the registers, and so did paired registers.
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  printf "liberty_files: ["
  first=1
  for lib in $libs; do
    [ $first -eq 1 ] || printf ", "
    printf "'%s'" "$lib"
    first=0
  done
  echo "]"
  echo "mode: settled"
  echo "golden_x: dont_care"
  echo "coarse_cells: true"
  echo "clock: ['clk', 'aclk']"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  echo "hints: ['in/hints']"
  echo "clock_gates: as_enables"
  echo "threads: ${EQUIV_THREADS:-4}"
  echo "budget_wall_s: ${EQUIV_WALL:-1800}"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

# Prove; only exit 0 is a pass
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
case $status in
  0) echo "equiv: PASS, the netlist equals the RTL" ;;
  1) echo "equiv: FAIL, the netlist differs from the RTL" ;;
  2) echo "equiv: FAIL, no answer within the budget" ;;
  *) echo "equiv: FAIL, eqcheck exit $status" ;;
esac
exit $status
