#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# scan_flush.sh : scan shift simulation through every chain
# -----------------------------------------------------------------------------

# scripts/scan_flush.sh [--cut] [--lengths FILE] [NETLIST]
#
# Builds the gate netlist in Verilator with the kit's cells made from their
# Liberty functions, and runs tb/scan/rfe_scan_tb.sv on it. NETLIST defaults
# to build/layout/final.v, else to the netlist of build/layout/place.def.
# With --cut the test runs on a copy of the netlist with one chain link
# opened, and passes only when the flush test rejects that copy. With
# --lengths the chains must hold the flop counts that FILE lists, chain 0
# first (an ECO's stage writes them). SCAN_FLUSH_OUT names the work folder.
set -euo pipefail
cd "$(dirname "$0")/.."

cut=0
lengths_file=""
while [ $# -gt 0 ]; do
  case "$1" in
    --cut) cut=1; shift ;;
    --lengths) lengths_file=$2; shift 2 ;;
    *) break ;;
  esac
done
if [ -n "$lengths_file" ] && [ ! -s "$lengths_file" ]; then
  echo "FAIL no chain lengths in $lengths_file"
  exit 1
fi

out=${SCAN_FLUSH_OUT:-build/verif/scan}
threads=${THREADS:-3}
mkdir -p "$out"

# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

if [ $# -ge 1 ]; then
  netlist=$1
elif [ -f build/layout/final.v ]; then
  netlist=build/layout/final.v
elif [ -f build/layout/place.def ]; then
  # The layout folder may be rewritten while this runs: work on a copy.
  cp build/layout/place.def "$out/place.def"
  BUILD="$out" DEF="$out/place.def" NETLIST="$out/place.v" \
    openroad -no_init -exit scripts/scan_netlist.tcl > "$out/netlist.log" 2>&1 \
    || { tail -20 "$out/netlist.log"; exit 1; }
  netlist=$out/place.v
else
  echo "FAIL no netlist: neither build/layout/final.v nor build/layout/place.def exists"
  exit 1
fi

if [ "$cut" -eq 1 ]; then
  # Open the SI link of the scan flop in the middle of the file: its SI is
  # tied low instead of the previous flop's QN.
  mkdir -p "$out/cut"
  flops=$(grep -c -E '^ *SDFH' "$netlist")
  victim=$((flops / 2))
  awk -v victim="$victim" '
    /^ *SDFH/ { count++; inside = (count == victim); if (inside) name = $2 }
    inside && /\.SI\(/ { sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)"); inside = 0; opened = name }
    { print }
    END { if (opened == "") exit 1; print opened > "/dev/stderr" }
  ' "$netlist" > "$out/cut/rfe.v" 2> "$out/cut/opened.txt" \
    || { echo "FAIL no SI pin found on scan flop $victim of $netlist"; exit 1; }
  echo "cut: SI of scan flop $victim of $flops ($(cat "$out/cut/opened.txt")) tied low"
  netlist=$out/cut/rfe.v
  work=$out/cut
else
  work=$out/good
fi
mkdir -p "$work"
echo "netlist: $netlist"

# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------

# The libraries that the layout reads (SS, every Vt). read_liberty turns each
# cell's function, flip-flop and latch groups into a module; a clock gate is
# described by a state table, which it leaves out.
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
reads=""
for vt in RVT LVT SLVT; do
  for lib in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
             OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
             SEQ_${vt}_SS_nldm_220123.lib; do
    reads="$reads read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_$lib;"
  done
done
TMPDIR=/tmp yosys -q -p "$reads write_verilog -noattr $work/cells.v" > "$work/cells.log" 2>&1 \
  || { tail -20 "$work/cells.log"; exit 1; }

# Clock gates: the bench's model of ICGx1_ASAP7_75t_R under the name of each
# gate in the netlist. Every ICG cell of the kit has the same pins and table.
masters=$(grep -o -E '^ *[A-Za-z][A-Za-z0-9_]* ' "$netlist" | awk '{print $1}' \
          | grep -v -E '^(module|input|output|inout|wire|assign|endmodule)$' | sort -u)
: > "$work/icg_cells.v"
for master in $(grep '^ICG' <<< "$masters" || true); do
  sed "s/\bICGx1_ASAP7_75t_R\b/$master/g" tb/unit/ICGx1_ASAP7_75t_R.sv >> "$work/icg_cells.v"
done

# Every master needs a model.
models=$(cat "$work/cells.v" "$work/icg_cells.v" rtl/macros/*.sv \
         | sed -n -E 's/^ *module +([A-Za-z0-9_]+).*/\1/p' | sort -u)
missing=$(comm -23 <(echo "$masters") <(echo "$models"))
if [ -n "$missing" ]; then
  echo "FAIL no model for: $(echo $missing)"
  exit 1
fi

# -----------------------------------------------------------------------------
# Build and run
# -----------------------------------------------------------------------------

scan_flops=$(grep -c -E '^ *SDFH' "$netlist")
echo "scan flops: $scan_flops"

verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique --top-module rfe_scan_tb \
  -Mdir "$work/obj" -o flush \
  rtl/rfe_pkg.sv "$work/cells.v" "$work/icg_cells.v" rtl/macros/*.sv "$netlist" \
  tb/scan/rfe_scan_tb.sv > "$work/build.log" 2>&1 \
  || { tail -30 "$work/build.log"; exit 1; }

# Flops start from random values, as from power-up.
status=0
"$work/obj/flush" +verilator+rand+reset+2 +verilator+seed+1 +flops="$scan_flops" \
  > "$work/run.log" 2>&1 || status=$?
grep -v '^- ' "$work/run.log"

verdict=fail
if [ "$status" -eq 0 ] && [ "$(grep -v '^- ' "$work/run.log" | tail -n 1)" = "BENCH PASS" ]; then
  verdict=pass
fi

# Chain lengths as listed
if [ -n "$lengths_file" ] && [ "$cut" -eq 0 ]; then
  chain=0
  for expected in $(cat "$lengths_file"); do
    found=$(sed -n -E "s/^chain $chain: ([0-9]+) flops.*/\1/p" "$work/run.log")
    if [ "$found" != "$expected" ]; then
      echo "FAIL chain $chain: ${found:-no} flops found, $expected listed in $lengths_file"
      verdict=fail
    else
      echo "chain $chain: $found flops, as listed"
    fi
    chain=$((chain + 1))
  done
fi

if [ "$cut" -eq 1 ]; then
  if [ "$verdict" = fail ] && grep -q '^FAIL chain' "$work/run.log"; then
    echo "scan flush rejects the netlist with an opened link"
    exit 0
  fi
  echo "FAIL scan flush accepts the netlist with an opened link"
  exit 1
fi
[ "$verdict" = pass ]
