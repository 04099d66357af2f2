#!/bin/bash
set -u

repo=$(cd "$(dirname "$0")/.." && pwd)
root=$(cd "${1:-$repo}" && pwd)
work=${2:-$repo/build/xcheck/run}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cells=$flow_home/platforms/asap7/verilog/stdcell
time_limit=600

fail() {
  echo "FAIL xcheck $*"
  exit 1
}

mkdir -p "$work" || fail "cannot make $work"
command -v iverilog >/dev/null && command -v vvp >/dev/null || fail "Icarus Verilog not found"

# SOURCES OF THE TOP
sources=$(make --no-print-directory -s -f - PROJECT_DIR="$root" print <<'EOF'
include $(PROJECT_DIR)/flow/cls_bank/sources.mk
include $(PROJECT_DIR)/flow/cls_walker/sources.mk
include $(PROJECT_DIR)/flow/cls_top/sources.mk
print:
	@echo $(sort $(cls_top_sources) $(cls_top_partition_sources))
EOF
) || fail "cannot read the source lists under $root/flow"
[ -n "$sources" ] || fail "empty source list"

# Packages must be compiled before the modules that import them.
files=()
for file in $sources; do
  case $file in
    *_pkg.sv) files=("$root/$file" "${files[@]}") ;;
    *) files+=("$root/$file") ;;
  esac
done
for file in "${files[@]}"; do
  [ -f "$file" ] || fail "missing source $file"
done
for file in asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_INVBUF_RVT_TT_201020.v; do
  [ -f "$cells/$file" ] || fail "missing cell model $cells/$file"
done

# COMPILE
# The clock gate is the kit's own cell model, read as a library so that only the cells in use are elaborated.
start=$(date +%s)
if ! iverilog -g2012 -o "$work/xcheck.vvp" -s cls_xcheck_tb \
     -l "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" -l "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
     "${files[@]}" "$repo/tb/cls_xcheck_tb.sv" >"$work/compile.log" 2>&1; then
  fail "compile error, see $work/compile.log: $(grep -m1 -i error "$work/compile.log")"
fi

# RUN
timeout "$time_limit" vvp -n "$work/xcheck.vvp" >"$work/sim.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
[ $status -eq 124 ] && fail "time-out after $time_limit s"
[ $status -eq 0 ] || fail "simulator exit $status, see $work/sim.log"

passes=$(grep -c '^XCHECK PASS ' "$work/sim.log")
failures=$(grep -c '^XCHECK FAIL ' "$work/sim.log")
if [ "$failures" -ne 0 ]; then
  fail "$(grep -m1 '^XCHECK FAIL ' "$work/sim.log" | cut -d' ' -f3-)"
fi
[ "$passes" -eq 1 ] || fail "no result line in $work/sim.log"
echo "PASS xcheck $(grep -m1 '^XCHECK PASS ' "$work/sim.log" | cut -d' ' -f3-) seconds=$seconds"
