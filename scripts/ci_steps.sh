#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# ci_steps.sh : outcome of each CI step from make's log
# -----------------------------------------------------------------------------

# Usage: scripts/ci_steps.sh LOG STATUS LEVEL:STEP...
# A step failed when the make at LEVEL, which ran it as a goal, reports an
# error in the step's own recipe or leaves it not remade. Exits 1 when a
# step failed or when make exited STATUS other than 0 with no failed step to
# show for it.
set -u
log=$1
status=$2
shift 2

passed=0
failed=0
for goal in "$@"; do
  level="make[${goal%%:*}]:"
  step=${goal#*:}
  if awk -v head="$level *** [" -v tail=": $step] Error" \
         -v left="$level Target '$step' not remade because of errors." '
       (index($0, head) == 1 && index($0, tail) > 0) || $0 == left { found = 1 }
       END { exit !found }' "$log"; then
    echo "FAIL  $step"
    failed=$((failed + 1))
  else
    echo "pass  $step"
    passed=$((passed + 1))
  fi
done

if [ "$status" -ne 0 ] && [ "$failed" -eq 0 ]; then
  echo "FAIL  make exited $status with every step passed"
  failed=1
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
