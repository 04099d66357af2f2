#!/usr/bin/env bash
set -uo pipefail
report=$1
level=$2
failed=0

result() {
  if [ "$1" = 0 ]; then
    echo "PASS $2"
  else
    echo "FAIL $2"
    failed=$((failed + 1))
  fi
}

# Lines between 'SECTION name' and 'END name'; fails if the end is missing.
section() {
  grep -q "^END $1\$" "$report" || { echo "missing report section $1"; return 1; }
  awk -v name="$1" '$0 == "SECTION " name { inside = 1; next } $0 == "END " name { inside = 0 } inside' "$report"
}

text=$(section sdc) && ! grep -E "WARNING|ERROR|Error" <<< "$text"
result $? "every SDC name of $level matches an object"

text=$(section unconstrained) && ! grep -E "unconstrained|Warning|ERROR" <<< "$text"
result $? "$level has no unconstrained endpoint"

text=$(section macros) && grep -qE "^macros checked: [1-9]" <<< "$text" && ! grep "illegal macro" <<< "$text"
result $? "every $level macro is legal"

text=$(section placement) && ! grep -Ei "violation|ERROR" <<< "$text"
result $? "$level placement is legal"

text=$(section supply) && grep -q "^supply pins without a net: 0$" <<< "$text" \
  && [ "$(grep -c "PSM-0040" <<< "$text")" = 2 ] && ! grep -Ei "unconnected supply|ERROR" <<< "$text"
result $? "every $level supply pin is connected to the grid"

exit $failed
