#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
cases=tests/cases/ir_sum
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

# DOCTORED COPIES OF THE WALKER'S REPORT
# One puts its VDD drop over the budget left by the top, the other loses its
# VSS figure.
doctor() {
  mkdir -p "$scratch/$1"
  python3 - "$cases/walker/report.json" "$scratch/$1/report.json" "$1" <<'PY'
import json, re, sys
source, target, fault = sys.argv[1:]
report = json.load(open(source))
ir = report["checks"]["ir"]
if fault == "over":
    for item in ir["items"]:
        if item["name"] == "drop/VDD":
            item["text"] = re.sub(r"^\s*[0-9.]+", "1.6", item["text"])
else:
    ir["items"] = [item for item in ir["items"] if item["name"] != "drop/VSS"]
json.dump(report, open(target, "w"), indent=1)
PY
}
doctor over
doctor missing

# RUNS
failed=0
run() {
  local name=$1 want=$2
  shift 2
  scripts/ir_sum.sh "$@" >"$scratch/$name.log" 2>&1
  local status=$?
  if [ "$status" -eq "$want" ]; then
    echo "as expected $name: exit $status, $(tail -1 "$scratch/$name.log")"
  else
    echo "WRONG $name: exit $status, wanted $want"
    cat "$scratch/$name.log"
    failed=1
  fi
}
run clean 0 "$cases/top" "$cases/bank" "$cases/walker"
run drop_over_budget 1 "$cases/top" "$cases/bank" "$scratch/over"
run figure_missing 2 "$cases/top" "$cases/bank" "$scratch/missing"
run report_missing 2 "$cases/top" "$cases/bank" "$scratch/none"
run level_missing 2 "$cases/top" "$cases/bank"

if [ "$failed" -ne 0 ]; then
  echo "ir_sum faults: FAIL"
  exit 1
fi
echo "ir_sum faults: PASS, every bad input failed and the clean one passed"
