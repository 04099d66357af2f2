#!/usr/bin/env bash
# One part of make signoff: its log and verdict go under build/signoff_all/.
# The part's own failure is recorded, not returned, so that the other parts
# still run; signoff_summary.sh judges them together.
set -uo pipefail
cd "$(dirname "$0")/.."
name=$1
shift
mkdir -p build/signoff_all
rm -f build/signoff_all/$name.result
if "$@" > build/signoff_all/$name.log 2>&1; then
  verdict=PASS
else
  verdict=FAIL
fi
echo "$verdict $name ($(tail -1 build/signoff_all/$name.log))" | tee build/signoff_all/$name.result
