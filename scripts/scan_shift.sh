#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

usage="usage: scripts/scan_shift.sh DESIGN [--out DIR] [--seed N] [--break CHAIN]
  DESIGN  final database (.odb) or netlist (.v) with the scan chains stitched
  --break open CHAIN in the simulated netlist after the trace, which the shift must then find"

design=""
out=build/power/scan_shift
seed=1
broken=""
while [ $# -gt 0 ]; do
  case $1 in
    --out) out=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --break) broken=$2; shift 2 ;;
    -h|--help) echo "$usage"; exit 0 ;;
    -*) echo "$usage" >&2; exit 2 ;;
    *) design=$1; shift ;;
  esac
done
if [ -z "$design" ] || [ ! -f "$design" ]; then
  echo "$usage" >&2
  exit 2
fi
mkdir -p "$out"
out=$(realpath "$out")

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

# CHAINS
# Lengths and polarities come from the netlist; the simulation then checks them bit by bit
export PLATFORM_DIR=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
export SCAN_DESIGN=$(realpath "$design")
export SCAN_OUT=$out
export SCAN_BREAK=$broken
rm -f "$out/chains.txt"
openroad -no_init -exit -threads 1 scripts/scan_shift.tcl > "$out/trace.log" 2>&1 || true
if ! grep -q '^SCAN TRACE DONE' "$out/trace.log"; then
  grep '^SCAN SHIFT FAIL' "$out/trace.log" || fail "the chain trace did not run, see $out/trace.log"
  exit 1
fi
grep '^scan flops\|^scan input of' "$out/trace.log"

# SIMULATION
models=$(scripts/power/models.sh "$out/models") || fail "$models"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --top-module mrd_scan_shift_harness \
  -j 3 --Mdir "$out/obj" -o sim $models "$out/netlist.v" tb/harness/mrd_scan_shift_harness.sv > "$out/verilator.log" 2>&1 \
  || fail "verilator failed, see $out/verilator.log"

plusargs="+seed=$seed"
while read -r chain length inverted; do
  plusargs="$plusargs +length$chain=$length +inverted$chain=$inverted"
done < "$out/chains.txt"
"$out/obj/sim" $plusargs > "$out/sim.log" 2>&1 || true
sed -n '/^chain /,$p' "$out/sim.log" | grep -v '^- ' || true
grep -q '^SCAN SHIFT \(PASS\|FAIL\)' "$out/sim.log" || fail "the simulation ended without a verdict, see $out/sim.log"
grep -q '^SCAN SHIFT PASS' "$out/sim.log"
