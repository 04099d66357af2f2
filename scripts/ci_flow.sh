#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
export NUM_CORES=${NUM_CORES:-4}
early_cores=2
out=build/ci/flow
rm -rf "$out"
mkdir -p "$out"
start=$(date +%s)

# The checks run side by side, so each writes its verdict, and any lines
# below it, to a file of its own. The files are printed in order at the end.
result() {
  local word=FAIL
  [ "$2" = 0 ] && word=PASS
  echo "$word $3 (at $(( $(date +%s) - start )) s)" > "$out/$1.txt"
}

details() {
  sed 's/^/  /' >> "$out/$1.txt"
}

# Marks a check as failed without running it, since what it reads was not built.
not_built() {
  local step=$1 what=$2
  shift 2
  result "$step" 1 "$what (not run: $*)"
}

# BANK THROUGH PLACEMENT
bank_place() {
  make bank-place > build/ci_bank_place.log 2>&1
  result 01 $? "cls_bank synthesis, floorplan and placement (build/ci_bank_place.log)"
}

place_checks() {
  local report=build/cls_bank/ci_place_checks.log
  CHECK_LEVEL=cls_bank CHECK_ODB=build/cls_bank/placed.odb \
    openroad -exit -no_splash scripts/ci_place_checks.tcl > "$report" 2>&1
  result 02 $? "placed cls_bank read with its SDC ($report)"

  scripts/judge_place_report.sh "$report" cls_bank > build/cls_bank/ci_place_judged.log
  result 03 $? "cls_bank SDC names, constrained endpoints, macros, placement and supplies"
  details 03 < build/cls_bank/ci_place_judged.log
}

floorplan_check() {
  scripts/check_floorplan.sh cls_bank > build/cls_bank/check_floorplan.log 2>&1
  result 04 $? "cls_bank floorplan and scan targets (build/cls_bank/check_floorplan.log)"
  grep -E "^(PASS|FAIL) " build/cls_bank/check_floorplan.log | details 04
}

# The checks themselves must still fail on planted faults.
floorplan_faults() {
  local log=build/cls_bank/check_floorplan_faults.log
  scripts/check_floorplan_faults.sh cls_bank > $log 2>&1
  result 05 $? "floorplan check fails on every planted fault ($(tail -1 $log))"
}

report_faults() {
  local log=build/cls_bank/ci_place_checks_faults.log
  scripts/ci_place_checks_faults.sh > $log 2>&1
  result 06 $? "report checks fail on a bad SDC and planted faults ($(tail -1 $log))"
}

# SCAN FLUSH
scan_flush() {
  local log=build/cls_bank/scan_flush.log
  scripts/scan_flush.sh cls_bank build/cls_bank/placed.odb > $log 2>&1
  result 07 $? "cls_bank scan chains flushed ($(tail -1 $log))"
}

scan_flush_fault() {
  local log=build/cls_bank/scan_flush_fault.log
  scripts/scan_flush_fault.sh > $log 2>&1
  result 08 $? "scan flush fails on a cut and a swapped chain ($(tail -1 $log))"
}

# EARLY SIGNOFF AT EVERY LEVEL
early_bank() {
  local log=build/ci_early_cls_bank.log
  signoff run signoff/cls_bank.toml --early build/cls_bank/placed.odb -j $early_cores > $log 2>&1
  result 09 $? "signoff --early cls_bank on its placed database ($(tail -1 $log))"
}

walker_early() {
  local log=build/ci_early_cls_walker.log
  make walker-synth > build/ci_walker_synth.log 2>&1
  local status=$?
  echo $status > "$out/walker_synth.status"
  if [ $status != 0 ]; then
    not_built 10 "signoff --early cls_walker on its synthesized netlist" "walker synthesis failed, build/ci_walker_synth.log"
    return
  fi
  signoff run signoff/cls_walker.toml --early build/cls_walker/synth.v -j $early_cores > $log 2>&1
  result 10 $? "signoff --early cls_walker on its synthesized netlist ($(tail -1 $log))"
}

# The top is synthesized against the placed bank and the synthesized walker,
# so that no walker placement stands in front of its early run. Both views
# give the partitions' ports; the placed bank's also give its stitched scan
# paths, which the top's scan exception must match.
top_early() {
  local log=build/ci_early_cls_top.log
  local what="signoff --early cls_top on its synthesized netlist"
  while [ ! -f "$out/walker_synth.status" ]; do
    sleep 5
  done
  if [ "$(cat "$out/walker_synth.status")" != 0 ]; then
    not_built 11 "$what" "walker synthesis failed"
    return
  fi
  make -j "$NUM_CORES" top-synth ABSTRACT_STAGE_cls_bank=place ABSTRACT_STAGE_cls_walker=synth \
    > build/ci_top_synth.log 2>&1 \
    && signoff run signoff/cls_top.toml --early build/cls_top/synth.v -j $early_cores > $log 2>&1
  result 11 $? "$what ($(tail -1 $log 2>/dev/null))"
}

walker_early &

bank_place
if grep -q '^PASS' "$out/01.txt"; then
  place_checks &
  floorplan_check &
  floorplan_faults &
  report_faults &
  scan_flush &
  scan_flush_fault &
  early_bank &
  top_early &
else
  why="the bank did not place"
  not_built 02 "placed cls_bank read with its SDC" "$why"
  not_built 03 "cls_bank SDC names, constrained endpoints, macros, placement and supplies" "$why"
  not_built 04 "cls_bank floorplan and scan targets" "$why"
  not_built 05 "floorplan check fails on every planted fault" "$why"
  not_built 06 "report checks fail on a bad SDC and planted faults" "$why"
  not_built 07 "cls_bank scan chains flushed" "$why"
  not_built 08 "scan flush fails on a cut and a swapped chain" "$why"
  not_built 09 "signoff --early cls_bank on its placed database" "$why"
  not_built 11 "signoff --early cls_top on its synthesized netlist" "$why"
fi
wait

passed=0
failed=0
for step in 01 02 03 04 05 06 07 08 09 10 11; do
  if [ -f "$out/$step.txt" ]; then
    cat "$out/$step.txt"
  else
    echo "FAIL check $step of the flow part left no verdict"
  fi
done > "$out/summary.txt"
cat "$out/summary.txt"
passed=$(grep -c '^PASS ' "$out/summary.txt")
failed=$(grep -c '^FAIL ' "$out/summary.txt")
echo "ci_flow took $(( $(date +%s) - start )) s"
echo "ci_flow: $passed passed, $failed failed"
[ "$failed" = 0 ]
