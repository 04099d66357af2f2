#!/usr/bin/env bash
# Runs the flow part and the function part of CI side by side, then totals them.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

NUM_CORES=${NUM_CORES:-8} scripts/ci_flow.sh > build/ci/flow.out 2>&1 &
flow=$!
BENCH_CORES=${BENCH_CORES:-3} scripts/ci_bench.sh > build/ci/bench.out 2>&1
wait $flow

cat build/ci/bench.out build/ci/flow.out
passed=$(grep -c '^PASS ' build/ci/bench.out build/ci/flow.out | awk -F: '{s += $2} END {print s}')
failed=$(grep -c '^FAIL ' build/ci/bench.out build/ci/flow.out | awk -F: '{s += $2} END {print s}')
if ! grep -q '^ci_bench: ' build/ci/bench.out || ! grep -q '^ci_flow: ' build/ci/flow.out; then
  echo "FAIL a part of CI ended without its summary"
  failed=$((failed + 1))
fi
echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
