#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."
if [ $# -lt 2 ]; then
  echo "usage: scripts/ir_sum.sh TOP_SIGNOFF_DIR PARTITION_SIGNOFF_DIR..." >&2
  exit 2
fi
exec python3 scripts/ir_sum.py "$@"
