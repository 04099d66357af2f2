#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
root=$PWD
work=$root/build/checks/bench_checks
copy=$work/repo
objects=$work/obj
cpus=${BENCH_CHECK_CPUS:-0-1}
pin="taskset -c $cpus"
start=$(date +%s)

for tool in verilator make taskset timeout python3; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL $tool not found"
    exit 1
  fi
done

# PATCHED COPY
# Every fault sits behind its own plusarg in one copy, so a single build
# serves the clean runs and all the faulty ones.
rm -rf "$work"
mkdir -p "$copy"
tar -C "$root" --exclude=./build --exclude=./.git -cf - . | tar -C "$copy" -xf -

# A commit with an incomplete mask is performed and answered OKAY
# (fault_accept), or is written although it is still answered SLVERR
# (fault_write).
config=$copy/rtl/bank/cls_bank_config.sv
sed -i -e 's/^    refused      <= ~mask_complete;$/    refused      <= ~mask_complete \& ~fault_accept;/' \
       -e 's/^  assign commit_write = pending & ~refused;$/  assign commit_write = pending \& (~refused | fault_write);/' \
       -e 's/^  \/\/ COMMIT QUEUE$/  bit fault_accept;\
  bit fault_write;\
  initial fault_accept = $test$plusargs("fault_accept");\
  initial fault_write = $test$plusargs("fault_write");\
\
&/' "$config"

# The merge window keeps the last key only, so a flow merges with itself
# but two to four flows in rotation never merge.
intake=$copy/rtl/walker/cls_walker_intake.sv
sed -i -e "s/^      window_valid <= {window_valid\[MERGE_KEYS-2:0\], 1'b1};\$/      window_valid <= fault_window ? MERGE_KEYS'(1) : {window_valid[MERGE_KEYS-2:0], 1'b1};/" \
       -e 's/^  \/\/ A clear in the same cycle as an intake drops that key as well, since it$/  bit fault_window;\
  initial fault_window = $test$plusargs("fault_window");\
\
&/' "$intake"

# A bank queue takes four entries while the walker holds six credits, so a
# request that meets four queued ones is dropped and its key never retires.
queue=$copy/rtl/bank/cls_bank_queue.sv
sed -i "s/^  assign full = (count == COUNT_W'(DEPTH));\$/  bit fault_queue;\\
  initial fault_queue = \$test\$plusargs(\"fault_queue\");\\
\\
  assign full = (count == COUNT_W'(fault_queue ? DEPTH - 2 : DEPTH));/" "$queue"

if [ "$(grep -c 'fault_accept' "$config")" -ne 3 ] || [ "$(grep -c 'fault_write' "$config")" -ne 3 ] \
   || [ "$(grep -c 'fault_window' "$intake")" -ne 3 ] || [ "$(grep -c 'fault_queue' "$queue")" -ne 3 ]; then
  echo "FAIL the faults were not planted in $copy/rtl"
  exit 1
fi

# BUILD
# The bench's main initial block becomes one C++ file of about 60 MB. It is
# compiled at -O0 (about three minutes) beside the rest at -O1, because at
# -O1 it takes over half an hour and at -O0 throughout the runs are ten
# times slower. Precompiled headers are left out, since a header built at
# one level is refused at the other.
files=$(python3 -c "import json; print(' '.join(json.load(open('$copy/designs/cls_top.json'))['files']))")
(cd "$copy" && timeout 600 $pin verilator --cc --main --exe --timing --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
  --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
  --Mdir "$objects" --top-module cls_tb -o bench -Itb \
  "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" rtl/models/*.sv $files \
  tb/cls_tb_pkg.sv tb/cls_tb.sv) > "$work/verilate.log" 2>&1
if [ $? -ne 0 ]; then
  echo "FAIL Verilator did not translate the bench ($work/verilate.log)"
  exit 1
fi

flags="OBJCACHE= VK_PCH_I_FAST= VK_PCH_I_SLOW="
build="make -s -C $objects -f Vcls_tb.mk"
largest=$(cd "$objects" && ls -S *.cpp | head -1)
largest=${largest%.cpp}
if grep -q "^  $largest \\\\\$" "$objects/Vcls_tb_classes.mk"; then
  others=$(sed -n 's/^  \([A-Za-z0-9_]*\) \\$/\1.o/p' "$objects/Vcls_tb_classes.mk" | grep -v "^$largest\.o\$")
  $pin $build -j 2 Vcls_tb__pch.h.fast.gch Vcls_tb__pch.h.slow.gch $flags > "$work/compile.log" 2>&1
  status=$?
  timeout 1200 $pin $build "$largest.o" OPT_FAST=-O0 $flags > "$work/compile_largest.log" 2>&1 &
  compiling=$!
  timeout 1200 $pin $build -j 1 $others OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1 $flags >> "$work/compile.log" 2>&1 || status=1
  wait $compiling || status=1
  if [ $status -eq 0 ]; then
    timeout 600 $pin $build -j 2 OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1 $flags >> "$work/compile.log" 2>&1 || status=1
  fi
else
  timeout 1800 $pin $build -j 2 OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 $flags > "$work/compile.log" 2>&1
  status=$?
fi
if [ $status -ne 0 ] || [ ! -x "$objects/bench" ]; then
  echo "FAIL the bench did not compile ($work/compile.log)"
  exit 1
fi
echo "bench built in $(( $(date +%s) - start )) s"

# RUNS
# Two runs at a time, each from the copy's root as signoff runs them.
run() {
  local name=$1
  shift
  (cd "$copy" && timeout 600 $pin "$objects/bench" +verilator+seed+1 "$@" +period_ns=0.833) > "$work/$name.log" 2>&1
}

run clean_ecc_queues +test=ecc_queues & run clean_stop_merge +test=stop_merge & wait
run clean_staging +test=staging & run accept_ecc_queues +test=ecc_queues +fault_accept & wait
run write_ecc_queues +test=ecc_queues +fault_write & run write_staging +test=staging +fault_write & wait
run window_stop_merge +test=stop_merge +fault_window & run queue_ecc_queues +test=ecc_queues +fault_queue & wait

failed=0

# CLEAN RUNS
# A fault counts only where the same run passes without it.
for name in clean_ecc_queues clean_stop_merge clean_staging; do
  if [ "$(tail -n 20 "$work/$name.log" | grep -c -x 'BENCH PASS')" -eq 1 ] && ! grep -q 'BENCH FAIL' "$work/$name.log"; then
    echo "PASS ${name#clean_} passes without a fault"
  else
    echo "FAIL ${name#clean_} does not pass without a fault ($work/$name.log)"
    failed=1
  fi
done

# STAGING REFUSAL
fired=$(grep -m1 -E "BENCH FAIL at cycle [0-9]+: COMMIT of kind [0-9]+ index [0-9]+: response 0, expected 2" "$work/accept_ecc_queues.log")
if [ -n "$fired" ]; then
  echo "PASS staging refusal fails on an incomplete commit performed and answered OKAY: $fired"
else
  echo "FAIL staging refusal did not fire on an incomplete commit performed and answered OKAY ($work/accept_ecc_queues.log)"
  failed=1
fi

fired=$(grep -h -m1 -E "BENCH FAIL at cycle [0-9]+: " "$work/write_ecc_queues.log" "$work/write_staging.log" | head -1)
if [ -n "$fired" ]; then
  echo "PASS staging refusal fails on a refused commit written anyway: $fired"
else
  echo "FAIL staging refusal did not fire on a refused commit written anyway, answered SLVERR ($work/write_ecc_queues.log, $work/write_staging.log)"
  failed=1
fi

# RATE OF TWO TO FOUR FLOWS
fired=$(grep -m1 -E "BENCH FAIL at cycle [0-9]+: [234] flows in rotation run at [0-9.]+ keys a cycle, the specification needs 0.5" "$work/window_stop_merge.log")
if [ -n "$fired" ]; then
  echo "PASS flow rate bound fails on a merge window of one key: $fired"
else
  echo "FAIL flow rate bound did not fire on a merge window of one key ($work/window_stop_merge.log)"
  failed=1
fi

# RETIREMENT TIME LIMIT
fired=$(grep -m1 -E "BENCH FAIL at cycle [0-9]+: [^:]+: [0-9]+ keys owed after [0-9]+ cycles" "$work/queue_ecc_queues.log")
if [ -n "$fired" ]; then
  echo "PASS retirement time limit fails on a request dropped by a four-entry bank queue: $fired"
else
  echo "FAIL retirement time limit did not fire on a request dropped by a four-entry bank queue ($work/queue_ecc_queues.log)"
  failed=1
fi

echo "bench_check_faults: $(( $(date +%s) - start )) s"
exit $failed
