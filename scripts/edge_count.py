#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# edge_count.py : data macro clock edges, gated against ideal
# -----------------------------------------------------------------------------

# Usage: edge_count.py LOG REPORT. LOG is the workload run of the bench with
# rfe_lp_edges bound into each bank. The ideal is an edge exactly where the
# bank's ce is high, the least that any gating of the bank gives. Exits 1 on
# a missing or unparsed bank line, a bank with an edge with ce high that its
# gate did not pass, or with fewer gated edges than ce edges.

import re
import sys

BANKS = 8
MACROS_PER_BANK = 2

log_path, report_path = sys.argv[1], sys.argv[2]
pattern = re.compile(r"^EDGES \S*g_bank\[(\d+)\]\S* clock (\d+) gated (\d+) ce (\d+) missed (\d+)$")
banks = {}
errors = []

with open(log_path) as log:
    for line in log:
        line = line.rstrip("\n")
        if not line.startswith("EDGES"):
            continue
        match = pattern.match(line)
        if not match:
            errors.append(f"unparsed line: {line}")
            continue
        bank, clock, gated, ce, missed = (int(value) for value in match.groups())
        if bank in banks:
            errors.append(f"bank {bank} reported twice")
        if missed:
            errors.append(f"bank {bank}: {missed} edges with ce high not passed by the gate")
        banks[bank] = (clock, gated, ce)

for bank in range(BANKS):
    if bank not in banks:
        errors.append(f"bank {bank} not reported")
    elif banks[bank][1] < banks[bank][2]:
        errors.append(f"bank {bank}: {banks[bank][1]} gated edges, fewer than its {banks[bank][2]} ce edges")
    elif banks[bank][0] == 0:
        errors.append(f"bank {bank}: no clock edge")

lines = []
if not errors:
    lines.append(f"{'bank':<6}{'clock':>10}{'gated':>10}{'ce':>10}{'gated %':>10}{'ce %':>10}{'gated/ce':>10}")
    total = [0, 0, 0]
    for bank in range(BANKS):
        clock, gated, ce = banks[bank]
        total = [total[0] + clock, total[1] + gated, total[2] + ce]
        ratio = f"{gated / ce:.2f}" if ce else "-"
        lines.append(f"{bank:<6}{clock:>10}{gated:>10}{ce:>10}{100 * gated / clock:>10.1f}{100 * ce / clock:>10.1f}{ratio:>10}")
    clock, gated, ce = total
    lines.append(f"{'all':<6}{clock:>10}{gated:>10}{ce:>10}{100 * gated / clock:>10.1f}{100 * ce / clock:>10.1f}{gated / ce:>10.2f}")
    lines.append("")
    lines.append(f"macro clock edges, {BANKS * MACROS_PER_BANK} macros: free {clock * MACROS_PER_BANK}, "
                 f"gated {gated * MACROS_PER_BANK}, ideal {ce * MACROS_PER_BANK}")

with open(report_path, "w") as report:
    for line in errors + lines:
        report.write(line + "\n")
for line in errors:
    print(f"FAIL {line}")
for line in lines:
    print(line)
sys.exit(1 if errors else 0)
