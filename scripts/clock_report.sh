#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."
usage="usage: clock_report.sh LEVEL ODB [--spef FILE] [--skew CORNER:PS] [--insertion CORNER:PS]
       [--write FILE] [--partition LEVEL=FILE] [--hierarchy-skew CORNER:PS]"
[ $# -ge 2 ] || { echo "$usage"; echo "clock_report: 0 passed, 1 failed"; exit 1; }
level=$1
odb=$2
shift 2
[ -f "$odb" ] || { echo "clock_report: no database $odb"; echo "clock_report $level: 0 passed, 1 failed"; exit 1; }

spef=
write=
limits=
partitions=
while [ $# -gt 0 ]; do
  case $1 in
    --spef) spef=$2 ;;
    --write) write=$2 ;;
    --skew) limits="$limits skew ${2/:/ }" ;;
    --insertion) limits="$limits insertion ${2/:/ }" ;;
    --hierarchy-skew) limits="$limits hierarchy_skew ${2/:/ }" ;;
    --partition) partitions="$partitions ${2/=/ }" ;;
    *) echo "$usage"; echo "clock_report $level: 0 passed, 1 failed"; exit 1 ;;
  esac
  shift 2
done

# LIBERTY AS THE FLOW LOADS IT
flow_variable() {
  make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$PWD/flow/$level/config.mk" \
    WORK_HOME="$PWD/build/checks/orfs/$level" "print-$1" | sed -n "s/^$1: //p"
}
corners=$(flow_variable CORNERS)
[ -n "$corners" ] || { echo "clock_report: the flow gives no corners"; echo "clock_report $level: 0 passed, 1 failed"; exit 1; }
for corner in $corners; do
  export "CLOCK_LIBS_$corner=$(flow_variable "${corner}_LIB_FILES")"
done

CLOCK_LEVEL=$level CLOCK_ODB=$odb CLOCK_CORNERS=$corners CLOCK_RC=$(flow_variable SET_RC_TCL) \
CLOCK_SPEF=$spef CLOCK_WRITE=$write CLOCK_LIMITS=$limits CLOCK_PARTITIONS=$partitions \
  openroad -exit -no_splash -threads 2 scripts/clock_report.tcl 2>&1 | grep -v -E '^\[WARNING STA-(1212|1111|1140)\]'
