#!/usr/bin/env bash
# Signoff of every level on its routed layout, then the project's own checks.
set -uo pipefail
cd "$(dirname "$0")/.."
status=0
run() {
  local name=$1
  shift
  if "$@" > build/signoff_all/$name.log 2>&1; then
    echo "PASS $name ($(tail -1 build/signoff_all/$name.log))"
  else
    echo "FAIL $name ($(tail -1 build/signoff_all/$name.log))"
    status=1
  fi
}
mkdir -p build/signoff_all

# SIGNOFF
for level in cls_bank cls_walker cls_top; do
  run signoff_$level signoff run signoff/$level.toml
done

# OWN CHECKS
for level in cls_bank cls_walker cls_top; do
  run check_layout_$level scripts/check_layout.sh $level build/$level/final.odb
  run scan_flush_$level scripts/scan_flush.sh $level build/$level/final.odb
done
for level in cls_bank cls_walker; do
  run clock_report_$level scripts/clock_report.sh $level build/$level/final.odb \
    --spef build/$level/results/asap7/$level/base/6_final.spef \
    --skew WC:41.65 --skew BC:41.65 --write build/$level/clock_figures.txt
done
run clock_report_cls_top scripts/clock_report.sh cls_top build/cls_top/final.odb \
  --spef build/cls_top/results/asap7/cls_top/base/6_final.spef --skew WC:41.65 --skew BC:41.65 \
  --partition cls_bank=build/cls_bank/clock_figures.txt --partition cls_walker=build/cls_walker/clock_figures.txt \
  --hierarchy-skew WC:41.65
run flat_timing scripts/flat_timing.sh
exit $status
