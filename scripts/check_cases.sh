#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# check_cases.sh : each layout check rejects its bad input
# -----------------------------------------------------------------------------

# Runs every placement check on its case under tests/cases/, then the LEF pin
# compare of the views, the edge count of the low-power revision and the ECO
# patch copy. A check passes here when it exits 1 on its bad input; one that
# accepts it, or that cannot run (any other exit code), is counted as failed.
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
# judge NAME CASE LOG STATUS
judge() {
  if [ "$4" -eq 1 ] && grep -q "^FAIL" "$3"; then
    echo "$1 rejects $2: $(grep -m1 '^FAIL' "$3")"
    passed=$((passed + 1))
  else
    echo "$1 exits $4 on $2, not 1 with a FAIL line (see $3)"
    failed=$((failed + 1))
  fi
}

while read -r check case; do
  [ -z "$check" ] && continue
  log="build/layout-checks/$check.log"
  DEF="tests/cases/$case.def" openroad -no_init -exit "scripts/check_$check.tcl" >"$log" 2>&1
  judge "check_$check" "$case" "$log" $?
done <<< "$cases"

# Outline of the compact derivative held to its slot: the base's die
log="build/layout-checks/outline_compact.log"
DEF="tests/cases/layout_outline_base_as_compact.def" OUTLINE=compact openroad -no_init -exit scripts/check_outline.tcl >"$log" 2>&1
judge check_outline layout_outline_base_as_compact "$log" $?

# LEF pins of a speed grade against the base's, one pin moved
log="build/layout-checks/lef_pins.log"
python3 scripts/compare_lef_pins.py tests/cases/lef_pins_base.lef tests/cases/lef_pins_moved.lef >"$log" 2>&1
judge compare_lef_pins lef_pins_moved "$log" $?

# LEF pins of a layout's abstract against its own DEF, one pin moved in the DEF
log="build/layout-checks/lef_def_pins.log"
python3 scripts/compare_lef_pins.py tests/cases/lef_pins_layout_moved.def tests/cases/lef_pins_base.lef >"$log" 2>&1
judge compare_lef_pins lef_pins_layout_moved "$log" $?

# Edge count of the low-power revision: bank 0 with fewer gated edges than
# ce edges, bank 7 missing
log="build/layout-checks/edge_count.log"
python3 -B scripts/edge_count.py tests/cases/lp_edges_gate_short.log build/layout-checks/edge_count.rpt >"$log" 2>&1
judge edge_count lp_edges_gate_short "$log" $?

# ECO patch copy: ECO 1's hunks of rtl/rfe_dbank.sv as they stood before the
# revision's lines went into that file, all of them (fuzz) and the first alone
# (offset)
for case in eco_patch_fuzz eco_patch_offset; do
  log="build/layout-checks/$case.log"
  eco/apply.sh "$case" "build/layout-checks/$case" "tests/cases/$case.patch" >"$log" 2>&1
  judge eco/apply.sh "$case" "$log" $?
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
