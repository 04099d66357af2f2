#!/usr/bin/env bash
# Runs the top testbench's workload at another request queue depth through
# signoff's bench, and prints its FIGURE lines. Usage: tb/depth_rate.sh [DEPTH]
set -euo pipefail
cd "$(dirname "$0")/.."
depth=${1:-8}
work=build/depth_rate/depth$depth
mkdir -p "$work"

# DESIGN AND CONFIGURATION
# The base design with the depth as a define, and the workload run alone.
python3 - "$depth" "$work" <<'EOF'
import json
import sys

depth, work = sys.argv[1], sys.argv[2]
with open("designs/cls_top.json") as source:
    design = json.load(source)
design["defines"] = [f"CLS_QUEUE_DEPTH={depth}"]
design["bench"]["plusargs"] = ["+test=workload"]
with open(f"{work}/cls_top_depth{depth}.json", "w") as target:
    json.dump(design, target, indent=2)
with open(f"{work}/cls_top_depth{depth}.toml", "w") as target:
    target.write('include = ["signoff/cls_top.limits.toml", "signoff/cls_top.flow.toml"]\n')
    target.write(f'design = "{work}/cls_top_depth{depth}.json"\n')
    target.write('[vars]\nbuild = "build"\n')
EOF

# BENCH
signoff run "$work/cls_top_depth$depth.toml" --only bench -j 1 --out "$work/signoff" > "$work/signoff.log" 2>&1 || true
grep -E '^(PASS|FAIL) +bench' "$work/signoff.log" || { echo "FAIL no bench verdict in $work/signoff.log"; exit 1; }
grep -h '^FIGURE' "$work"/signoff/bench/run.*.log | sed "s/^/depth $depth /"
grep -q '^PASS +bench' "$work/signoff.log"
