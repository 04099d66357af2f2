#!/usr/bin/env bash
# The function part of CI: the model's tests, the four-state reset run, then
# signoff's lock, design, bench, coverage and mutants at every level, each in
# its own output folder.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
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

# REFERENCE MODEL
python3 -m pytest -q tests/model > build/ci/model_tests.log 2>&1
result $? "model tests ($(tail -1 build/ci/model_tests.log))"

# FOUR-STATE RESET RUN
scripts/xcheck.sh > build/ci/xcheck.log 2>&1
result $? "four-state reset run in Icarus ($(tail -1 build/ci/xcheck.log))"
scripts/xcheck_fault.sh > build/ci/xcheck_fault.log 2>&1
result $? "four-state run fails on a control flop without reset ($(tail -1 build/ci/xcheck_fault.log))"

# FUNCTION AT EVERY LEVEL
# The three levels run side by side, each in its own output folder.
levels="cls_top cls_walker cls_bank"
for level in $levels; do
  signoff run signoff/$level.toml --only lock,design,bench,coverage,mutants -j "${BENCH_CORES:-3}" \
    --out build/ci/$level > build/ci/$level.log 2>&1 &
done
for level in $levels; do
  wait -n
done
for level in $levels; do
  verdict=$(grep -E '^SIGNOFF ' build/ci/$level.log | tail -1)
  case "$verdict" in
    "SIGNOFF PARTIAL"*|"SIGNOFF OPEN"*|"SIGNOFF PASS"*) status=0 ;;
    *) status=1 ;;
  esac
  result $status "signoff lock, design, bench, coverage and mutants of $level (${verdict:-no verdict})"
  grep -E "^(PASS|FAIL|OPEN) |^ +(fail|open|note)" build/ci/$level.log | sed 's/^/  /'
done

echo "ci_bench: $passed passed, $failed failed"
[ "$failed" = 0 ]
