#!/usr/bin/env bash
# Clock edges at unused lanes' gates: builds tb/harness/mrd_lane_gate_harness.sv around the bench with
# Verilator and runs three bench tests whose sectors leave lanes unused. Passes only when every run
# prints LANE GATING PASS and BENCH PASS and each of the 122 gates was checked in some run.
set -euo pipefail
cd "$(dirname "$0")/.."

usage="usage: scripts/lane_gating.sh [--out DIR] [--rtl DIR]
  --rtl  folder that stands in for rtl/, such as a mutated copy, which must then fail"

out=build/checks/lane_gating
rtl=rtl
while [ $# -gt 0 ]; do
  case $1 in
    --out) out=$2; shift 2 ;;
    --rtl) rtl=$2; shift 2 ;;
    -h|--help) echo "$usage"; exit 0 ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done
[ -d "$rtl" ] || { echo "LANE GATING FAIL: no RTL folder $rtl"; exit 1; }
command -v verilator > /dev/null || { echo "LANE GATING FAIL: verilator is not on PATH"; exit 1; }
mkdir -p "$out"
out=$(realpath "$out")
rtl=$(realpath "$rtl")

files=$(python3 -c "
import json, os, sys
for name in json.load(open('design.json'))['files']:
    print(os.path.join(sys.argv[1], os.path.relpath(name, 'rtl')))" "$rtl")
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MULTIDRIVEN --top-module mrd_lane_gate_harness -j 1 --Mdir "$out/obj" -o sim -O1 \
  tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeram_256x64.v $files tb/mrd_tb.sv \
  tb/harness/mrd_lane_gate_harness.sv > "$out/build.log" 2>&1; then
  echo "LANE GATING FAIL: the harness did not build, see $out/build.log"
  exit 1
fi

# RUNS
# masks and two_reads use the bench's own cases. upper_reads is the two_reads test on a case that
# model/gen_cases.py writes into a scratch folder, whose counted sectors leave lanes 0 and 1 unused;
# the bench reads its cases from tests/cases under the folder it runs in.
upper="$out/upper_reads"
rm -rf "$upper"
if ! python3 model/gen_cases.py --harness upper_reads --out "$upper/tests/cases" > "$out/upper_reads_case.log" 2>&1; then
  echo "LANE GATING FAIL: the upper_reads case was not written, see $out/upper_reads_case.log"
  exit 1
fi

status=0
for run in masks two_reads upper_reads; do
  case $run in
    upper_reads) folder=$upper test=two_reads ;;
    *) folder=. test=$run ;;
  esac
  (cd "$folder" && timeout 1200 "$out/obj/sim" +test=$test +lane_gating_list > "$out/$run.log" 2>&1) || true
  if grep -q '^LANE GATING PASS' "$out/$run.log" && grep -q '^BENCH PASS' "$out/$run.log"; then
    echo "   $run: $(grep -h '^lane gates ' "$out/$run.log" | tail -1)"
  else
    line=$(grep -h '^LANE GATING \(ERROR\|FAIL\)' "$out/$run.log" | head -1 || true)
    echo "   $run: ${line:-no verdict, see $out/$run.log}"
    status=1
  fi
done

# Every gate must be in an unused-lane sector of some run: a gate that no run checks is a gap in the
# check, not a pass
gates=$(grep -h '^lane gates ' "$out/masks.log" | sed -n 's/^lane gates \([0-9]*\),.*/\1/p' | tail -1)
unchecked=$(python3 - "$out/masks.log" "$out/two_reads.log" "$out/upper_reads.log" <<'PY'
import sys
sets = []
for name in sys.argv[1:]:
    try:
        lines = open(name).read().splitlines()
    except OSError:
        print("unreadable " + name)
        sys.exit(0)
    if not any(line.startswith("lane gates ") for line in lines):
        print("no gate census in " + name)
        sys.exit(0)
    sets.append({line[len("lane gate not checked: "):] for line in lines if line.startswith("lane gate not checked: ")})
for gate in sorted(set.intersection(*sets)):
    print(gate)
PY
)
if [ -z "$gates" ]; then
  echo "   no gate count in $out/masks.log"
  status=1
elif [ -n "$unchecked" ]; then
  echo "   not checked in any run: $(echo "$unchecked" | wc -l) of $gates gates, $(echo "$unchecked" | head -3 | paste -sd ';' -)"
  status=1
else
  echo "   every one of the $gates gates was checked in an unused-lane sector of some run"
fi

if [ $status -eq 0 ]; then
  echo "LANE GATING PASS: no clock edge at an unused lane's gates in the runs masks, two_reads and upper_reads, all $gates gates checked"
else
  echo "LANE GATING FAIL: see $out"
fi
exit $status
