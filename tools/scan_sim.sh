#!/bin/sh
# Scan shift simulation of the layout netlist, in Poppy
#
# tools/scan_sim.sh WORK NETLIST CHAINS
# CHAINS is the stitching report, one line a chain with its length.

set -eu

work=$1
netlist=$2
chains=$3
models=$FLOW_HOME/platforms/asap7/verilog/stdcell

rm -rf "$work"
mkdir -p "$work"

# Make cell models for each threshold from the kit's RVT ones, without its clock gates
for vt in R L SL; do
  for file in "$models"/asap7sc7p5t_*_RVT_TT_*.v; do
    name=$(basename "$file" .v | sed "s/RVT/${vt}VT/")
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$file" |
      awk '/^module ICG/ { skip = 1 } !skip { print } /^endmodule/ { skip = 0 }' > "$work/$name.v"
  done
done

# Write the chain lengths
awk 'BEGIN { printf "localparam int CHAIN_LENGTH [16] = '"'"'{" }
     /^chain/ { printf "%s%s", (n++ ? ", " : ""), $6 }
     END { print "};"; if (n != 16) exit 1 }' "$chains" > "$work/chains.svh"
echo "scan sim: $(cat "$work/chains.svh")"

{
  ls "$work"/asap7sc7p5t_*.v
  ls tb/models/*.sv
  echo tests/scan/clock_gates.sv
  echo "$netlist"
  echo tests/scan/scan_shift_tb.sv
} > "$work/files.f"

# Run; only a clean exit with SCAN PASS passes
status=0
poppy sim -f "$work/files.f" +incdir+"$work" --top scan_shift_tb --timescale 1ns/1ps --seed 1 \
  -nospecify > "$work/sim.log" 2>&1 || status=$?
grep -E "^scan:|SCAN" "$work/sim.log" || true
if [ $status -ne 0 ] || ! grep -q "^SCAN PASS" "$work/sim.log"; then
  tail -5 "$work/sim.log"
  echo "scan sim: FAIL (exit $status)"
  exit 1
fi
echo "scan sim: PASS"
