#!/bin/bash
# -----------------------------------------------------------------------------
# unit_data.sh : lint and unit bench of banks, crossbar and output
# -----------------------------------------------------------------------------

# Usage: tools/unit_data.sh [package]. The package defaults to rtl/rfe_pkg.sv;
# a copy with another RFE_READS runs the same bench at that value. Run from
# the repository root. Any lint warning of these units, failed build or run
# fails the script.
set -euo pipefail

package=${1:-rtl/rfe_pkg.sv}
out=build/data/unit
mkdir -p $out

units="rtl/rfe_icg.sv rtl/rfe_datamem.sv rtl/rfe_dbank.sv rtl/rfe_xbar.sv rtl/rfe_out.sv"
models="rtl/macros/fakeram_256x128.sv rtl/macros/fakeram7_256x32.sv tb/unit/ICGx1_ASAP7_75t_R.sv"
sources="$package $models $units tb/unit/rfe_data_tb.sv"
runs=("+test=random +seed=1" "+test=random +seed=2" "+test=stream +seed=1"
      "+test=backpressure +seed=1" "+test=reset +seed=1")

# Lint: the package's own unused names and the port columns of the lane map,
# which only RFE_READS = 3 reads, are the known warnings.
for top in rfe_dbank rfe_xbar rfe_out; do
    verilator --lint-only -Wall $package $models $units --top $top > $out/lint_$top.log 2>&1 || true
    if grep "%Warning\|%Error" $out/lint_$top.log | grep -v "UNUSEDPARAM\|Exiting" | grep -v "$package" \
        | grep -v "Bits of signal are not used: 'map_wdata'\[271:256\]"; then
        echo "FAIL lint $top"
        exit 1
    fi
done
echo "pass  lint"

# Two-state build, as the sign-off bench builds
verilator --binary --timing --timescale 1ns/1ps -j 2 --top rfe_data_tb \
    -Mdir $out/obj -o bench $sources > $out/build.log 2>&1 || { tail -20 $out/build.log; exit 1; }

failed=0
for run in "${runs[@]}"; do
    log=$out/$(echo $run | tr -d '+ =').log
    if timeout 60 $out/obj/bench $run > $log 2>&1 && grep -q "^BENCH PASS" $log; then
        echo "pass  two-state $run"
    else
        echo "FAIL  two-state $run ($log)"
        failed=1
    fi
done

# Four-state runs of the same bench
for run in "${runs[@]}"; do
    log=$out/four_$(echo $run | tr -d '+ =').log
    if timeout 120 poppy sim $sources --top rfe_data_tb $run > $log 2>&1 && grep -q "^BENCH PASS" $log; then
        echo "pass  four-state $run"
    else
        echo "FAIL  four-state $run ($log)"
        failed=1
    fi
done

exit $failed
