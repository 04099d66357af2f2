#!/bin/bash
set -u

repo=$(cd "$(dirname "$0")/.." && pwd)
level=${1:-cls_bank}
odb=${2:-$repo/build/$level/placed.odb}
cpus=${SCAN_FLUSH_CPUS:-0-1}
copies=$repo/build/scan_flush/fault

fail() {
  echo "FAIL scan_flush_fault $level $*"
  exit 1
}

[ -f "$odb" ] || fail "no database $odb"
mkdir -p "$copies" || fail "cannot make $copies"
partitions=()
if [ "$level" = cls_top ]; then
  stage=$(basename "$odb" .odb)
  partitions=("$(dirname "$odb")/../cls_walker/$stage.odb" "$(dirname "$odb")/../cls_bank/$stage.odb")
fi

# Each fault must fail in the simulation itself, not only in the netlist trace.
seen=()
for fault in const swap; do
  copy=$copies/fault_$fault.odb
  SCAN_ODB=$odb SCAN_FAULT=$fault SCAN_FAULT_ODB=$copy \
    taskset -c "$cpus" openroad -no_init -no_splash -threads 1 -exit "$repo/scripts/scan/scan_fault.tcl" \
    >"$copies/$fault.log" 2>&1 || fail "could not write the $fault copy, see $copies/$fault.log"
  where=$(grep -m1 '^FAULT ' "$copies/$fault.log") || fail "the $fault copy names no flop"

  result=$("$repo/scripts/scan_flush.sh" "$level" "$copy" "${partitions[@]}")
  status=$?
  echo "  $where: $result"
  [ $status -eq 1 ] || fail "the flush passed the $fault copy"
  case $result in
    "FAIL scan_flush $level "*) ;;
    *) fail "no verdict on the $fault copy" ;;
  esac
  problems=$repo/build/scan_flush/$level-fault_$fault/problems.txt
  [ -f "$problems" ] || fail "the $fault run stopped before the judge"
  grep -q -e 'never showed the pattern' -e 'shifted in' "$problems" ||
    fail "the simulation of the $fault copy saw nothing wrong"
  seen+=("$fault=$(grep -c -e 'never showed the pattern' -e 'shifted in' "$problems")")
done
echo "PASS scan_flush_fault $level chains_caught ${seen[*]}"
