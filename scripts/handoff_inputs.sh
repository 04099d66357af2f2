#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."
if [ $# -lt 2 ]; then
  echo "usage: scripts/handoff_inputs.sh LEVEL BUILD [PARTITION...]" >&2
  exit 2
fi

level=$1
build=$2
shift 2

fail() {
  echo "handoff: $level: $*" >&2
  exit 1
}

# FINAL DATABASE AND LAYOUT
odb=$build/$level/final.odb
gds=$build/$level/final.gds
for file in "$odb" "$gds" "flow/$level/$level.func.sdc" "flow/$level/$level.shift.sdc"; do
  [ -s "$file" ] || fail "$file is missing or empty"
done

# The ECO moves both links together, so links into different results
# folders mean that one of them is left from an earlier run.
[ "$(dirname "$(readlink -f "$odb")")" = "$(dirname "$(readlink -f "$gds")")" ] ||
  fail "$odb and $gds come from different runs"
[ ! "$gds" -ot "$odb" ] || fail "$gds is older than its database $odb"

# PARTITION LAYOUTS
# The top's GDS holds the partitions' layouts as they were when it was
# streamed, so a partition changed since then (an ECO, for example) is not
# in it.
for partition in "$@"; do
  partition_gds=$build/$partition/final.gds
  [ -s "$partition_gds" ] || fail "$partition_gds is missing or empty"
  [ ! "$gds" -ot "$partition_gds" ] ||
    fail "$gds is older than $partition_gds, so it holds an earlier $partition layout"
done
