#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# check_cases.sh : each layout check rejects its bad input
# -----------------------------------------------------------------------------

# Runs every placement check on its case under tests/cases/, then the LEF pin
# compare of the views. A check passes here when it exits 1 on its bad input;
# one that accepts it, or that cannot run (any other exit code), is counted as
# failed.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/layout-checks

cases="
outline layout_outline_square
vt      layout_vt_slvt
pins    layout_pins_wrong_edge
macros  layout_macros_turned
scan    layout_scan_open_chain
m7      layout_m7_signal_on_reserved
"

passed=0
failed=0
while read -r check case; do
  [ -z "$check" ] && continue
  log="build/layout-checks/$check.log"
  DEF="tests/cases/$case.def" openroad -no_init -exit "scripts/check_$check.tcl" >"$log" 2>&1
  status=$?
  if [ "$status" -eq 1 ] && grep -q "^FAIL" "$log"; then
    echo "check_$check rejects $case: $(grep -m1 '^FAIL' "$log")"
    passed=$((passed + 1))
  else
    echo "check_$check exits $status on $case, not 1 with a FAIL line (see $log)"
    failed=$((failed + 1))
  fi
done <<< "$cases"

# LEF pins of a speed grade against the base's, one pin moved
log="build/layout-checks/lef_pins.log"
python3 scripts/compare_lef_pins.py tests/cases/lef_pins_base.lef tests/cases/lef_pins_moved.lef >"$log" 2>&1
status=$?
if [ "$status" -eq 1 ] && grep -q "^FAIL" "$log"; then
  echo "compare_lef_pins rejects lef_pins_moved: $(grep -m1 '^FAIL' "$log")"
  passed=$((passed + 1))
else
  echo "compare_lef_pins exits $status on lef_pins_moved, not 1 with a FAIL line (see $log)"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
