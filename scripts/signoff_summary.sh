#!/usr/bin/env bash
# Verdict of make signoff. A part without a recorded verdict fails.
set -uo pipefail
cd "$(dirname "$0")/.."
parts=""
for revision in "" _final; do
  for part in signoff_cls_bank check_layout_cls_bank scan_flush_cls_bank clock_report_cls_bank \
      signoff_cls_walker check_layout_cls_walker scan_flush_cls_walker clock_report_cls_walker \
      signoff_cls_top check_layout_cls_top scan_flush_cls_top clock_report_cls_top flat_timing ir_sum; do
    parts="$parts $part$revision"
  done
done
status=0
for part in $parts; do
  result=build/signoff_all/$part.result
  if [ -f "$result" ] && grep -q "^PASS $part " "$result"; then
    cat "$result"
  elif [ -f "$result" ]; then
    cat "$result"
    status=1
  else
    echo "FAIL $part (no verdict recorded)"
    status=1
  fi
done
exit $status
