#!/bin/sh
# Show that the metal-only ECO stage stops on a net over its slew limit
#
# ECO_START=BASE.odb LAYOUT=COMMAND sh tests/eco_slew_fails.sh FOLDER

set -u

folder=$1
log=$folder/metal_eco.log

if [ ! -f "$ECO_START" ]; then
  echo "eco-slew-fails: FAIL, no base database at $ECO_START"
  exit 1
fi
rm -rf "$folder"
mkdir -p "$folder"

# Run the stage with the limit fix off and a slew limit of 150 ps
# The routed patch nets reach about 200 ps at SS, so the check must stop the stage on any base.
echo "eco-slew-fails: running the metal-only ECO stage on $ECO_START with ECO_LIMIT_FIX=0 and a 150 ps limit"
if FLOW_BUILD=$folder ECO_LIMIT_FIX=0 ECO_CHECK_SLEW_LIMIT=150 $LAYOUT -log "$log" flow/metal_eco.tcl > /dev/null 2>&1; then
  echo "eco-slew-fails: FAIL, the stage passed with the limit fix off"
  exit 1
fi

# Check that the limit check stopped it, before the layout was written
if ! grep -q "^metal eco: routed, limits at slow" "$log"; then
  echo "eco-slew-fails: FAIL, the stage stopped before its limit check"
  tail -20 "$log"
  exit 1
fi
grep -E "^metal eco: routed, limits at |over its slew limit at " "$log"
stop=$(grep -E "metal eco: [^ ]+ is over its slew limit after the route at [^ ]+, [0-9.]+ ps against [0-9.]+ ps at (slow|fast)" "$log")
if [ -z "$stop" ]; then
  echo "eco-slew-fails: FAIL, the stage stopped without naming a net over its slew limit"
  tail -20 "$log"
  exit 1
fi
for written in metal_eco.def metal_eco.odb final.def final.odb; do
  if [ -e "$folder/$written" ]; then
    echo "eco-slew-fails: FAIL, the stage wrote $written before it stopped"
    exit 1
  fi
done
echo "eco-slew-fails: the stage stopped as it must, $stop"
