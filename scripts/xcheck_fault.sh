#!/bin/bash
set -u

repo=$(cd "$(dirname "$0")/.." && pwd)
copy=$repo/build/xcheck/fault

fail() {
  echo "FAIL xcheck_fault $*"
  exit 1
}

# COPY OF THE RTL
rm -rf "$copy"
mkdir -p "$copy/flow" || fail "cannot make $copy"
cp -r "$repo/rtl" "$copy/rtl" || fail "cannot copy the RTL"
for level in cls_bank cls_walker cls_top; do
  mkdir -p "$copy/flow/$level"
  cp "$repo/flow/$level/sources.mk" "$copy/flow/$level/" || fail "cannot copy the $level source list"
done

# FAULT
# The result slice loses the reset of its output valid, which then stays unknown until the first result.
slice=$copy/rtl/top/cls_top_slice.sv
sed -i "/if (!rst_n) begin/,/end else begin/{/^ *out_valid *<= *1'b0;/d}" "$slice"
removed=$(diff "$repo/rtl/top/cls_top_slice.sv" "$slice" | grep -c '^<')
[ "$removed" -eq 1 ] || fail "the patch removed $removed lines of cls_top_slice.sv, expected 1"

# RUN ON THE COPY
result=$("$repo/scripts/xcheck.sh" "$copy" "$copy/run")
status=$?
echo "$result" | sed 's/^/  /'
[ $status -eq 1 ] || fail "the bench passed the copy without the reset"
case $result in
  "FAIL xcheck "*res_valid*) echo "PASS xcheck_fault unknown res_valid caught" ;;
  *) fail "the bench failed for another reason" ;;
esac
