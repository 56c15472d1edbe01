#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# check_layout.sh : floorplan and scan targets on a placed or routed DEF
# -----------------------------------------------------------------------------

# Usage: scripts/check_layout.sh [DEF]   (default build/layout/place.def)
# Exits 1 if any check misses or cannot run.
set -u
cd "$(dirname "$0")/.."
def="${1:-build/layout/place.def}"
mkdir -p build/layout-checks

misses=0
for check in outline vt pins macros scan m7; do
  log="build/layout-checks/$check.placed.log"
  DEF="$def" openroad -no_init -exit "scripts/check_$check.tcl" >"$log" 2>&1
  status=$?
  grep -E "^(PASS|FAIL)" "$log" | sed "s/^/check_$check: /"
  if [ "$status" -ne 0 ]; then
    echo "check_$check: exit $status on $def (see $log)"
    misses=$((misses + 1))
  fi
done

echo "$((6 - misses)) passed, $misses failed"
[ "$misses" -eq 0 ]
