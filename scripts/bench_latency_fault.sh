#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
root=$PWD
copy=build/checks/bench_repo
out=$root/build/checks/bench_fault

# PATCHED COPY
# Requests reach the bank's queues one cycle late, so the grant and the
# credit come at cycle 4 of the bank instead of 3, the response at 8
# instead of 7, and the round trip grows to 11.
rm -rf "$copy"
mkdir -p "$copy"
tar -C "$root" --exclude=./build --exclude=./.git -cf - . | tar -C "$copy" -xf -
bank=$copy/rtl/bank/cls_bank.sv
sed -i -e 's/^\(      \.req_valid  \)(req_valid\[p\])/\1(late_req_valid[p])/' \
       -e 's/^\(      \.req_data   \)(req_data\[/\1(late_req_data[/' "$bank"
sed -i 's|^  for (genvar p = 0; p < PORTS; p++) begin : g_queue$|  logic [PORTS-1:0]       late_req_valid;\
  logic [PORTS*REQ_W-1:0] late_req_data;\
\
  always_ff @(posedge clk) begin\
    late_req_valid <= req_valid \& {PORTS{~rst}};\
    late_req_data  <= req_data;\
  end\
\
&|' "$bank"
if [ "$(grep -c 'late_req' "$bank")" -ne 6 ]; then
  echo "FAIL the delay was not planted in $bank"
  exit 1
fi

failed=0

# TOP BENCH THROUGH SIGNOFF
# signoff runs the top's bench for the bank, which holds each access on an
# idle block to 10 to 15 cycles.
(cd "$copy" && signoff run signoff/cls_bank.toml --only bench -j 2 --out "$out") > "$out.log" 2>&1
fired=$(grep -h -o -m1 -E "BENCH FAIL at cycle [0-9]+: an access adds [0-9]+ and [0-9]+ cycles on an idle block[^;]*" "$out.log")
if [ -n "$fired" ] && ! grep -q "SIGNOFF PASS" "$out.log"; then
  echo "PASS the top bench fails on a one-cycle delay in the bank pipeline: $fired"
else
  echo "FAIL the top bench did not report the longer round trip ($out.log)"
  failed=1
fi

# BANK BENCH
# The bank's own bench counts for coverage and mutants only, so it is
# built here, with exact latency and credit timing on an idle bank.
bench=$root/build/checks/bank_bench
rm -rf "$bench"
mkdir -p "$bench"
(cd "$copy" && verilator --timing --binary -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT --x-initial unique \
  --Mdir "$bench" --top-module cls_bank_tb -o bench -j 2 \
  "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" rtl/models/fakeram_256x128.sv rtl/models/fakeram_256x64.sv \
  rtl/common/cls_pkg.sv rtl/common/cls_clock_gate.sv rtl/common/cls_sram_256x128.sv rtl/common/cls_sram_256x64.sv \
  rtl/bank/*.sv tb/cls_tb_pkg.sv tb/cls_bank_tb.sv) > "$bench/build.log" 2>&1
"$bench/bench" +seed=1 > "$bench/run.log" 2>&1
for expect in "response after 8 cycles on an idle bank, expected 7" "credit of port 0 after 4 cycles, expected 3"; do
  fired=$(grep -m1 -E "BENCH FAIL at cycle [0-9]+: $expect" "$bench/run.log")
  if [ -n "$fired" ]; then
    echo "PASS the bank bench fails on a one-cycle delay in the bank pipeline: $fired"
  else
    echo "FAIL the bank bench did not report '$expect' ($bench/run.log)"
    failed=1
  fi
done
exit $failed
