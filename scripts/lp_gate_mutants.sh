#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# lp_gate_mutants.sh : bank gate enable terms dropped, bench must fail
# -----------------------------------------------------------------------------

# scripts/lp_gate_mutants.sh DESIGN OUT. Each term of a data bank's gate
# enable is dropped in turn from a copy of rtl/, and the bench of DESIGN runs
# on the copy; a last copy lets a claimed bank be read, which the enable's
# queue term relies on. A mutant is killed when a run fails on the assertion
# named for it; a copy that does not change, a bench that passes or fails on
# something else fails the script.
set -euo pipefail
cd "$(dirname "$0")/.."

design=$1
out=$2
mkdir -p "$out"

# name, file, text of the term, text without it, assertion that must fire
mutants=(
  "claim#rfe_dbank.sv#assign gate_en = may_read | claim;#assign gate_en = may_read;#gate_open_on_ce"
  "queue_head#rfe_issue.sv#queue_may_go   ? slot_banks(rq[0].parity, rq[0].cols) :#1'b0           ? '0 :#a_read_may"
  "stage_c#rfe_issue.sv#stage_c_may_go ? slot_banks(ns.parity, ns.cols)       :#1'b0           ? '0 :#a_read_may"
  "go_claim#rfe_issue.sv#~(|(slot_banks(head.parity, head.cols) & bank_claim)) &#1'b1 &#a_wait_no_go"
)

status=0
for entry in "${mutants[@]}"; do
  IFS='#' read -r name file term without assertion <<< "$entry"
  folder=$out/$name
  rm -rf "$folder"
  mkdir -p "$folder"
  cp -r rtl "$folder/rtl"
  python3 - "$folder/rtl/$file" "$term" "$without" <<'PY'
import sys
path, term, without = sys.argv[1:]
text = open(path).read()
if text.count(term) != 1:
    sys.exit(f"{path}: the term occurs {text.count(term)} times")
open(path, "w").write(text.replace(term, without))
PY
  if diff -rq rtl "$folder/rtl" > /dev/null; then
    echo "FAIL $name: the copy is unchanged"
    status=1
    continue
  fi
  jq --arg dir "$folder/" '.files |= map(sub("^rtl/"; $dir + "rtl/"))' "$design" > "$folder/design.json"
  if make -s bench DESIGN="$folder/design.json" BENCH="$folder/bench" > "$folder/bench.log" 2>&1; then
    echo "FAIL $name: every bench run passes"
    status=1
  elif ! grep -q "$assertion" "$folder"/bench/run*.log; then
    echo "FAIL $name: the bench fails, but not on $assertion"
    status=1
  else
    echo "killed $name: $(grep -l "$assertion" "$folder"/bench/run*.log | wc -l) of 12 runs fail on $assertion"
  fi
done
exit $status
