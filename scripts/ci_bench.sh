#!/usr/bin/env bash
# The function part of CI: signoff's lock, design, bench, coverage and
# mutants at every level, the model's tests and the four-state reset run.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
cores=${BENCH_CORES:-4}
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

# FUNCTION AT EVERY LEVEL
# Every Verilator build of the top testbench compiles one C++ file of about
# 90 MB, which takes 4 to 6 minutes on one core and up to 8.8 GB of memory.
# A signoff run compiles its builds one after another, so three compiles at
# most are in flight: the top's mutants have the longest runs and start at
# once with the walker and the bank, and the top's bench and coverage start
# when the top's mutants begin to run (their runs folder appears).
runs=(
  "cls_top mutants mutants"
  "cls_top bench lock,design,bench,coverage"
  "cls_walker all lock,design,bench,coverage,mutants"
  "cls_bank all lock,design,bench,coverage,mutants"
)

signoff_run() {
  local level part checks
  read -r level part checks <<< "${runs[$1]}"
  mkdir -p build/ci/$level
  signoff run signoff/$level.toml --only $checks -j $cores --out build/ci/$level/$part \
    > build/ci/$level.$part.log 2>&1
}

# An earlier run's folders would open the gate below at once.
rm -rf build/ci/cls_top build/ci/cls_walker build/ci/cls_bank
signoff_run 0 &
top_mutants=$!
signoff_run 2 &
signoff_run 3 &
(
  while kill -0 $top_mutants 2>/dev/null && [ ! -d build/ci/cls_top/mutants/mutants/runs ]; do
    sleep 10
  done
  signoff_run 1
) &

# REFERENCE MODEL
python3 -m pytest -q tests/model > build/ci/model_tests.log 2>&1
result $? "model tests ($(tail -1 build/ci/model_tests.log))"

# FOUR-STATE RESET RUN
scripts/xcheck.sh > build/ci/xcheck.log 2>&1
result $? "four-state reset run in Icarus ($(tail -1 build/ci/xcheck.log))"
scripts/xcheck_fault.sh > build/ci/xcheck_fault.log 2>&1
result $? "four-state run fails on a control flop without reset ($(tail -1 build/ci/xcheck_fault.log))"

wait

for entry in "${runs[@]}"; do
  read -r level part checks <<< "$entry"
  log=build/ci/$level.$part.log
  verdict=$(grep -E '^SIGNOFF ' $log 2>/dev/null | tail -1)
  case "$verdict" in
    "SIGNOFF PARTIAL"*|"SIGNOFF OPEN"*|"SIGNOFF PASS"*) status=0 ;;
    *) status=1 ;;
  esac
  result $status "signoff ${checks//,/, } of $level (${verdict:-no verdict}, $log)"
  grep -E "^(PASS|FAIL|OPEN|ERROR) |^ +(fail|error|open|note)" $log 2>/dev/null | sed 's/^/  /'
done

echo "ci_bench took $(( $(date +%s) - start )) s"
echo "ci_bench: $passed passed, $failed failed"
[ "$failed" = 0 ]
