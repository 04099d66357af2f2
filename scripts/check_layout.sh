#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."
level=$1
odb=${2:-build/$level/final.odb}
[ -f "$odb" ] || { echo "check_layout: no database $odb"; echo "check_layout $level: 0 passed, 1 failed"; exit 1; }
CHECK_LEVEL=$level CHECK_ODB=$odb openroad -exit -no_splash -threads 2 scripts/check_layout.tcl
