#!/bin/bash
set -u

repo=$(cd "$(dirname "$0")/.." && pwd)
level=${1:-}
odb=${2:-}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cpus=${SCAN_FLUSH_CPUS:-0-1}
time_limit=${SCAN_FLUSH_TIME_LIMIT:-1800}

fail() {
  echo "FAIL scan_flush ${level:-?} $*"
  exit 1
}

case $level in
  cls_top | cls_walker | cls_bank) ;;
  *) fail "usage: scripts/scan_flush.sh cls_top|cls_walker|cls_bank ODB [WALKER_ODB BANK_ODB]" ;;
esac
[ -f "$odb" ] || fail "no database $odb"
odb=$(cd "$(dirname "$odb")" && pwd)/$(basename "$odb")
stage=$(basename "$odb" .odb)
work=$repo/build/scan_flush/$level-$stage
rm -rf "$work"
mkdir -p "$work" || fail "cannot make $work"
for tool in openroad yosys iverilog vvp python3 taskset; do
  command -v $tool >/dev/null || fail "$tool not found"
done
pin="taskset -c $cpus"
start=$(date +%s)

# NETLISTS AND CHAIN TRACES
netlist() {
  SCAN_ODB=$1 SCAN_NETLIST=$work/$2.v SCAN_TRACE=$work/$2.trace \
    $pin openroad -no_init -no_splash -threads 1 -exit "$repo/scripts/scan/scan_netlist.tcl" >"$work/$2.log" 2>&1 ||
    fail "openroad could not write the netlist of $1, see $work/$2.log"
  [ -s "$work/$2.v" ] && [ -s "$work/$2.trace" ] || fail "no netlist or trace from $1"
}

netlist "$odb" "$level"
netlists=("$work/$level.v")
partitions=()
# The top's partitions are hardened blocks in its database, so their own netlists of the same stage are read in.
if [ "$level" = cls_top ]; then
  walker_odb=${3:-$(dirname "$odb")/../cls_walker/$stage.odb}
  bank_odb=${4:-$(dirname "$odb")/../cls_bank/$stage.odb}
  [ -f "$walker_odb" ] || fail "no walker database $walker_odb"
  [ -f "$bank_odb" ] || fail "no bank database $bank_odb"
  netlist "$walker_odb" cls_walker
  netlist "$bank_odb" cls_bank
  netlists+=("$work/cls_walker.v" "$work/cls_bank.v")
  partitions=("cls_walker=$work/cls_walker.trace" "cls_bank=$work/cls_bank.trace")
fi
chains=$(grep -c '^chain ' "$work/$level.trace")
[ "$chains" -gt 0 ] || fail "the netlist has no scan_in ports"

# CELL MODELS
# Yosys turns the typical Liberty of each Vt into race-free models, flops as nonblocking assignments.
lib=$flow_home/platforms/asap7/lib/NLDM
reads=""
for vt in RVT LVT SLVT; do
  for file in $lib/asap7sc7p5t_{SIMPLE,AO,OA}_${vt}_TT_nldm_211120.lib.gz \
              $lib/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz $lib/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib; do
    [ -f "$file" ] || fail "missing Liberty $file"
    reads="$reads read_liberty -ignore_miss_func $file;"
  done
done
$pin yosys -q -p "$reads write_verilog -noattr $work/cells.v" >"$work/cells.log" 2>&1 ||
  fail "yosys could not model the cells, see $work/cells.log"

# COMPILE
defines=(-DSCAN_CHAINS=$chains -DSCAN_DUT=$level)
[ "$level" = cls_top ] && defines+=(-DSCAN_TOP)
$pin iverilog -g2012 "${defines[@]}" -s cls_scan_flush_tb -o "$work/flush.vvp" \
  "$work/cells.v" "$repo/tb/scan/cls_scan_cells.v" "$repo"/rtl/models/*.sv "${netlists[@]}" \
  "$repo/tb/scan/cls_scan_flush_tb.sv" >"$work/compile.log" 2>&1 ||
  fail "compile error, see $work/compile.log: $(grep -m1 -i error "$work/compile.log")"

# SHIFT
timeout "$time_limit" $pin vvp -n "$work/flush.vvp" >"$work/sim.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "time-out after $time_limit s"
[ $status -eq 0 ] || fail "simulator exit $status, see $work/sim.log"

# JUDGE
verdict=$(python3 "$repo/scripts/scan/scan_judge.py" "$level" "$work/sim.log" "$work/$level.trace" \
  "${partitions[@]}" --lengths "$work/lengths.txt" --problems "$work/problems.txt")
status=$?
case "$status:$verdict" in
  "0:PASS scan_flush "* | "1:FAIL scan_flush "*) ;;
  *) fail "the judge gave no verdict (exit $status)" ;;
esac
echo "$verdict seconds=$(( $(date +%s) - start )) table=${work#$repo/}/lengths.txt"
exit $status
