#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."
level=$1
odb=${2:-build/$level/placed.odb}
[ -f "$odb" ] || { echo "check_floorplan: no placed database $odb"; echo "check_floorplan $level: 0 passed, 1 failed"; exit 1; }
CHECK_LEVEL=$level CHECK_ODB=$odb openroad -exit -no_splash scripts/check_floorplan.tcl
