#!/usr/bin/env bash
# tech_lef.sh PLATFORM_TECH_LEF OUTPUT: the top's run-time copy of the
# platform's technology LEF, generated in the build folder and never kept
# in the repository. The one change: V6 cuts keep 45 nm apart, the DRC
# deck's V6.S.1-2-3 spacing, where the LEF's spacing table allows 34 nm.
# The top is the only level routed on M7, and its router put M6-to-M7 vias
# 40 nm apart in the channels beside the walker (top-24: 23 markers,
# top-24f: 16). The partitions route up to M6 and keep the platform's LEF.
set -euo pipefail
source=$1
output=$2
awk '
  /^LAYER V6/ { inside = 1 }
  inside && $1 == "DEFAULT" && $2 == "0.034" { sub(/0\.034/, "0.045"); changed++ }
  /^END V6/ { inside = 0 }
  { print }
  END { if (changed != 1) { print "tech_lef.sh: V6 default spacing not found once" > "/dev/stderr"; exit 1 } }
' "$source" >"$output.tmp"
mv "$output.tmp" "$output"
