#!/usr/bin/env bash
# Clock edges at unused lanes' gates: builds tb/harness/mrd_lane_gate_harness.sv around the bench with
# Verilator and runs the two bench tests whose sectors leave lanes unused. Passes only when both runs
# print LANE GATING PASS and BENCH PASS.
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

status=0
for test in masks two_reads; do
  timeout 1200 "$out/obj/sim" +test=$test > "$out/$test.log" 2>&1 || true
  if grep -q '^LANE GATING PASS' "$out/$test.log" && grep -q '^BENCH PASS' "$out/$test.log"; then
    echo "   $test: $(grep -h '^LANE GATING PASS' "$out/$test.log" | tail -1)"
  else
    line=$(grep -h '^LANE GATING \(ERROR\|FAIL\)' "$out/$test.log" | head -1)
    echo "   $test: ${line:-no verdict, see $out/$test.log}"
    status=1
  fi
done
if [ $status -eq 0 ]; then
  echo "LANE GATING PASS: no clock edge at an unused lane's gates in the tests masks and two_reads"
else
  echo "LANE GATING FAIL: see $out"
fi
exit $status
