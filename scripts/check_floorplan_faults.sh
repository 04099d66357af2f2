#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
level=$1
placed=build/$level/placed.odb
work=build/$level/faults
mkdir -p "$work"
case $level in
  cls_bank) macro=fakeram_256x128 ;;
  *) macro=fakeram7_64x256 ;;
esac

# fault and the check that must fail on it
faults=(
  "macro_orientation|facing|faces its key store"
  "pin_side|pins on their sides"
  "pin_layer|pins on their layers"
  "broken_chain|each chain runs"
  "joined_chains|each chain runs"
  "halo|macro halo"
  "utilization|utilization"
)

caught=0
missed=0
for entry in "${faults[@]}"; do
  IFS='|' read -r fault expect alternative <<< "$entry"
  FAULT=$fault FAULT_MACRO=$macro FAULT_IN=$placed FAULT_OUT=$work/$fault.odb \
    openroad -exit -no_splash tests/cases/floorplan_faults.tcl > "$work/$fault.plant.log" 2>&1
  scripts/check_floorplan.sh "$level" "$work/$fault.odb" > "$work/$fault.check.log" 2>&1
  status=$?
  if [ -f "$work/$fault.odb" ] && [ $status -ne 0 ] \
     && grep -E "^FAIL .*(${expect}${alternative:+|$alternative})" "$work/$fault.check.log" > /dev/null; then
    echo "PASS $fault: $(grep -m1 -E "^FAIL .*(${expect}${alternative:+|$alternative})" "$work/$fault.check.log")"
    caught=$((caught + 1))
  else
    echo "FAIL $fault: the check did not fail on it ($work/$fault.check.log)"
    missed=$((missed + 1))
  fi
done
echo "check_floorplan_faults $level: $caught passed, $missed failed"
[ "$missed" = 0 ]
