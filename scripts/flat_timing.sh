#!/usr/bin/env bash
# Flat timing of the whole block at SS and FF in both modes.
set -uo pipefail
cd "$(dirname "$0")/.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export FLAT_BUILD=${FLAT_BUILD:-build}
out=build/flat_timing
mkdir -p $out
status=0
for mode in func shift; do
  for corner in SS FF; do
    export FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_REPORT=$out/$mode.$corner.txt
    rm -f "$FLAT_REPORT"
    timeout 1800 sta -no_splash -exit scripts/flat_timing.tcl > $out/$mode.$corner.log 2>&1
    rc=$?
    if [ $rc -ne 0 ] || grep -q '^FAIL' $out/$mode.$corner.log; then
      echo "FAIL flat timing $mode $corner: sta ended with status $rc ($out/$mode.$corner.log)"
      grep '^FAIL' $out/$mode.$corner.log
      status=1
    fi
    if [ ! -s "$FLAT_REPORT" ]; then
      echo "FAIL flat timing $mode $corner: no result ($out/$mode.$corner.log)"
      status=1
      continue
    fi
    read -r _ _ _ _ setup _ hold < "$FLAT_REPORT"
    if awk -v s="$setup" -v h="$hold" 'BEGIN { exit !(s >= 0 && h >= 0) }'; then
      echo "PASS flat timing $mode $corner: setup $setup ps, hold $hold ps"
    else
      echo "FAIL flat timing $mode $corner: setup $setup ps, hold $hold ps"
      status=1
    fi
    if grep -q -E "has no (arrival|clock)" "$FLAT_REPORT"; then
      echo "FAIL flat timing $mode $corner: registers without a clock or its arrival ($FLAT_REPORT)"
      status=1
    fi
    grep '^clock .* registers' "$FLAT_REPORT" | sed "s/^/  $mode $corner /"
  done
done
exit $status
