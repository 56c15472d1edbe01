#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# check_layout.sh : floorplan and scan targets on a placed or routed DEF
# -----------------------------------------------------------------------------

# Usage: scripts/check_layout.sh [DEF]   (default build/layout/place.def)
# Exits 1 if any check misses or cannot run. The logs go to layout-checks/
# beside the DEF, named after it, so that the base and each ECO keep their own.
set -u
cd "$(dirname "$0")/.."
def="${1:-build/layout/place.def}"
logdir="$(dirname "$def")/layout-checks"
stem="$(basename "$def" .def)"
mkdir -p "$logdir"

misses=0
for check in outline vt pins macros scan m7; do
  log="$logdir/$check.$stem.log"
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
