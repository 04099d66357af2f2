#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
placed=build/cls_bank/placed.odb
work=build/cls_bank/faults
mkdir -p "$work"

# case, SDC, planted fault, and the item that must fail
cases=(
  "bad_sdc|tests/cases/cls_bank.bad.sdc||SDC name"
  "bad_sdc|tests/cases/cls_bank.bad.sdc||unconstrained endpoint"
  "macro_overlap|flow/cls_bank/cls_bank.func.sdc|macro_overlap|macro is legal"
  "supply_open|flow/cls_bank/cls_bank.func.sdc|supply_open|supply pin"
)

caught=0
missed=0
for entry in "${cases[@]}"; do
  IFS='|' read -r name sdc fault expect <<< "$entry"
  odb=$placed
  if [ -n "$fault" ]; then
    odb=$work/$fault.odb
    FAULT=$fault FAULT_MACRO=fakeram_256x128 FAULT_IN=$placed FAULT_OUT=$odb \
      openroad -exit -no_splash tests/cases/floorplan_faults.tcl > "$work/$fault.plant.log" 2>&1
  fi
  CHECK_LEVEL=cls_bank CHECK_SDC=$sdc CHECK_ODB=$odb \
    openroad -exit -no_splash scripts/ci_place_checks.tcl > "$work/$name.report.log" 2>&1
  scripts/judge_place_report.sh "$work/$name.report.log" cls_bank > "$work/$name.judged.log"
  if grep -q "^FAIL .*$expect" "$work/$name.judged.log"; then
    echo "PASS $name: $(grep -m1 "^FAIL .*$expect" "$work/$name.judged.log")"
    caught=$((caught + 1))
  else
    echo "FAIL $name: '$expect' did not fail ($work/$name.judged.log)"
    missed=$((missed + 1))
  fi
done
echo "ci_place_checks_faults: $caught passed, $missed failed"
[ "$missed" = 0 ]
