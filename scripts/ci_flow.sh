#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
export NUM_CORES=${NUM_CORES:-8}
mkdir -p build
start=$(date +%s)
passed=0
failed=0

result() {
  if [ "$1" = 0 ]; then
    echo "PASS $2"
    passed=$((passed + 1))
  else
    echo "FAIL $2"
    failed=$((failed + 1))
  fi
}

# BANK THROUGH PLACEMENT
make bank-place > build/ci_bank_place.log 2>&1
result $? "cls_bank synthesis, floorplan and placement (build/ci_bank_place.log)"

report=build/cls_bank/ci_place_checks.log
CHECK_LEVEL=cls_bank CHECK_ODB=build/cls_bank/placed.odb \
  openroad -exit -no_splash scripts/ci_place_checks.tcl > "$report" 2>&1
result $? "placed cls_bank read with its SDC ($report)"

scripts/judge_place_report.sh "$report" cls_bank > build/cls_bank/ci_place_judged.log
result $? "cls_bank SDC names, constrained endpoints, macros, placement and supplies"
sed 's/^/  /' build/cls_bank/ci_place_judged.log

scripts/check_floorplan.sh cls_bank > build/cls_bank/check_floorplan.log 2>&1
result $? "cls_bank floorplan and scan targets (build/cls_bank/check_floorplan.log)"
grep -E "^(PASS|FAIL) " build/cls_bank/check_floorplan.log | sed 's/^/  /'

# The checks themselves must still fail on planted faults.
scripts/check_floorplan_faults.sh cls_bank > build/cls_bank/check_floorplan_faults.log 2>&1
result $? "floorplan check fails on every planted fault ($(tail -1 build/cls_bank/check_floorplan_faults.log))"
scripts/ci_place_checks_faults.sh > build/cls_bank/ci_place_checks_faults.log 2>&1
result $? "report checks fail on a bad SDC and planted faults ($(tail -1 build/cls_bank/ci_place_checks_faults.log))"

# SCAN FLUSH
scripts/scan_flush.sh cls_bank build/cls_bank/placed.odb > build/cls_bank/scan_flush.log 2>&1
result $? "cls_bank scan chains flushed ($(tail -1 build/cls_bank/scan_flush.log))"
scripts/scan_flush_fault.sh > build/cls_bank/scan_flush_fault.log 2>&1
result $? "scan flush fails on a cut and a swapped chain ($(tail -1 build/cls_bank/scan_flush_fault.log))"

# EARLY SIGNOFF AT EVERY LEVEL
signoff run signoff/cls_bank.toml --early build/cls_bank/placed.odb > build/ci_early_cls_bank.log 2>&1
result $? "signoff --early cls_bank on its placed database ($(tail -1 build/ci_early_cls_bank.log))"

make walker-synth > build/ci_walker_synth.log 2>&1 \
  && signoff run signoff/cls_walker.toml --early build/cls_walker/synth.v > build/ci_early_cls_walker.log 2>&1
result $? "signoff --early cls_walker on its synthesized netlist ($(tail -1 build/ci_early_cls_walker.log 2>/dev/null))"

make top-synth ABSTRACT_STAGE=place > build/ci_top_synth.log 2>&1 \
  && signoff run signoff/cls_top.toml --early build/cls_top/synth.v > build/ci_early_cls_top.log 2>&1
result $? "signoff --early cls_top on its synthesized netlist ($(tail -1 build/ci_early_cls_top.log 2>/dev/null))"

echo "ci_flow took $(( ($(date +%s) - start) / 60 )) minutes"
echo "ci_flow: $passed passed, $failed failed"
[ "$failed" = 0 ]
