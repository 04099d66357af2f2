#!/usr/bin/env bash
# The function part of CI: the model's tests, then signoff's lock, design, bench
# and mutants at every level, each in its own output folder.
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

# FUNCTION AT EVERY LEVEL
for level in cls_top cls_walker cls_bank; do
  signoff run signoff/$level.toml --only lock,design,bench,mutants -j "${BENCH_CORES:-4}" \
    --out build/ci/$level > build/ci/$level.log 2>&1
  result $? "signoff lock, design, bench and mutants of $level ($(tail -1 build/ci/$level.log | cut -c1-60))"
  grep -E "^(PASS|FAIL|OPEN) |^ +(fail|open|note)" build/ci/$level.log | sed 's/^/  /'
done

echo "ci_bench: $passed passed, $failed failed"
[ "$failed" = 0 ]
