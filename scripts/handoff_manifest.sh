#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."
if [ $# -lt 3 ]; then
  echo "usage: scripts/handoff_manifest.sh LEVEL BUILD HANDOFF_DIR" >&2
  exit 2
fi

level=$1
build=$2
handoff=$3
folder=$handoff/$level

fail() {
  echo "handoff: $level: $*" >&2
  exit 1
}

# The path in the repository that a build link stands for.
source_of() {
  local link=$1
  if [ -L "$link" ]; then
    local target
    target=$(readlink "$link")
    [ "${target#/}" != "$target" ] || target=$(dirname "$link")/$target
    realpath -s -m --relative-to=. "$target"
  else
    realpath -s -m --relative-to=. "$link"
  fi
}

corner_of() {
  local voltage temperature
  voltage=$(sed -n 's/^ *nom_voltage *: *\([0-9.]*\) *;.*/\1/p' "$1")
  temperature=$(sed -n 's/^ *nom_temperature *: *\(-\{0,1\}[0-9]*\)\(\.0*\)\{0,1\} *;.*/\1/p' "$1")
  [ -n "$voltage" ] && [ -n "$temperature" ] || fail "$1 states no voltage or temperature"
  echo "$2 ($voltage V, $temperature C)"
}

# VIEWS
for file in $level.gds $level.lef ${level}_SS.lib ${level}_FF.lib $level.v $level.spef \
            $level.func.sdc $level.shift.sdc; do
  [ -s "$folder/$file" ] || fail "$folder/$file is missing or empty"
done

odb=$(source_of "$build/$level/final.odb")
gds=$(source_of "$build/$level/final.gds")
slow=$(corner_of "$folder/${level}_SS.lib" SS)
fast=$(corner_of "$folder/${level}_FF.lib" FF)

# MANIFEST
{
  echo "$level, revision ${REVISION:-base}"
  echo
  printf '%-20s %-22s %s\n' file corner source
  printf '%-20s %-22s %s\n' "$level.gds" any "$gds"
  printf '%-20s %-22s %s\n' "$level.lef" any "$odb"
  printf '%-20s %-22s %s\n' "${level}_SS.lib" "$slow" "$odb, $level.spef, flow/$level/$level.func.sdc"
  printf '%-20s %-22s %s\n' "${level}_FF.lib" "$fast" "$odb, $level.spef, flow/$level/$level.func.sdc"
  printf '%-20s %-22s %s\n' "$level.v" any "$odb"
  printf '%-20s %-22s %s\n' "$level.spef" "SS and FF" "$odb, rcx_patterns.rules"
  printf '%-20s %-22s %s\n' "$level.func.sdc" "func, SS" "$odb, $level.spef, flow/$level/$level.func.sdc"
  printf '%-20s %-22s %s\n' "$level.shift.sdc" "shift, SS" "$odb, $level.spef, flow/$level/$level.shift.sdc"
} > "$folder/MANIFEST.tmp"
mv "$folder/MANIFEST.tmp" "$folder/MANIFEST"

# README
cat > "$handoff/README" <<EOF
Lobatse-CLS hand-off views, one folder a level. Each folder's MANIFEST names
every file with the database it was written from and its corner.

Every view of a level is written from that level's final database: the
timing ECO's result where the level has one, the routed database otherwise.

- LEVEL.gds is the layout streamed from that database. The top's holds the
  partitions' layouts.
- LEVEL.lef is the abstract, with its occupied layers blocked.
- LEVEL_SS.lib and LEVEL_FF.lib are timing models at SS (0.63 V, 100 C) and
  FF (0.77 V, 0 C). Each is written in a session of its own, from the
  functional SDC without its driving cell and with scan enable left free, on
  the SPEF below. The top's models time its partitions on their own models of
  the same corner. The SRAMs have a typical view only, which stands in at both
  corners, so arcs through an SRAM are estimates.
- LEVEL.v is the netlist, without fill, tap and other cells that have no
  timing view.
- LEVEL.spef holds the parasitics. The kit has one set of extraction rules
  (rcx_patterns.rules), a single model without process corners, so one
  extraction stands for the interconnect at both SS and FF. No RC-worst or
  RC-best SPEF exists for this kit. It is the extraction that sign-off makes,
  with the same rules and the cut resistances that the database holds.
- LEVEL.func.sdc and LEVEL.shift.sdc are the constraints of the functional and
  scan shift modes, read on the final database with its SPEF at SS and written
  out whole. Each port budget names the register nearest the mean clock
  arrival at SS as its reference pin.
EOF
