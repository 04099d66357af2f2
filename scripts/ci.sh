#!/usr/bin/env bash
# Runs the flow part and the function part of CI side by side, then totals them.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
start=$(date +%s)

# CORES
# The flow part is busy for the first ten minutes or so, mostly with the
# bank's placement (bank_CORES in the Makefile). The function part's signoff
# runs wait on one compiler each for about as long, and then take the cores
# that the flow part has left for their mutant runs.
export NUM_CORES=${NUM_CORES:-4}
export BENCH_CORES=${BENCH_CORES:-4}

scripts/ci_flow.sh > build/ci/flow.out 2>&1 &
flow=$!
scripts/ci_bench.sh > build/ci/bench.out 2>&1
wait $flow

cat build/ci/bench.out build/ci/flow.out
passed=$(grep -c '^PASS ' build/ci/bench.out build/ci/flow.out | awk -F: '{s += $2} END {print s}')
failed=$(grep -c '^FAIL ' build/ci/bench.out build/ci/flow.out | awk -F: '{s += $2} END {print s}')
if ! grep -q '^ci_bench: ' build/ci/bench.out || ! grep -q '^ci_flow: ' build/ci/flow.out; then
  echo "FAIL a part of CI ended without its summary"
  failed=$((failed + 1))
fi
echo "ci took $(( $(date +%s) - start )) s"
echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
