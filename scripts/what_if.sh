#!/usr/bin/env bash
# What-if timing of a level on a signoff run's database and extraction,
# with Vt swaps and pin moves made in the session only (scripts/what_if.tcl).
# Usage: scripts/what_if.sh LEVEL SIGNOFF_OUT CORNER [MODE] [VT_LIST] [MOVES_LIST]
#   scripts/what_if.sh cls_walker build/signoff/cls_walker SS func \
#     flow/cls_walker/eco_vt.list flow/cls_walker/eco_moves.list
set -euo pipefail
cd "$(dirname "$0")/.."
level=$1 out=$2 corner=$3 mode=${4:-func}
for file in "$out/layout/final.odb" "$out/parasitics/$corner.spef" \
    "flow/$level/$level.$mode.sdc" ${5:+"$5"} ${6:+"$6"}; do
  [ -f "$file" ] || { echo "FAIL what-if: missing $file"; exit 1; }
done
export WHAT_IF_SIGNOFF=$(realpath "$out") WHAT_IF_CORNER=$corner WHAT_IF_MODE=$mode \
  WHAT_IF_VT=${5:+$(realpath "$5")} WHAT_IF_MOVES=${6:+$(realpath "$6")} \
  WHAT_IF_ROOT=$PWD WHAT_IF_SDC=$PWD/flow/$level/$level.$mode.sdc WHAT_IF_PORT_SKEW=41.65
openroad -no_init -no_splash -threads 2 -exit scripts/what_if.tcl 2>&1 | grep -v -E '^\[(INFO|WARNING) (ODB|ORD|STA)-'
