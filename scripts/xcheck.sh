#!/bin/sh
set -e
cd "$(dirname "$0")/.."
out=${XCHECK_OUT:-build/xcheck}
rtl=${XCHECK_RTL:-rtl}
mkdir -p "$out"
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' | sed "s#rtl/#$rtl/#g")
iverilog -g2012 -gsupported-assertions -o "$out/xcheck.vvp" -s mrd_xcheck_tb \
  tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeram_256x64.v $files tb/mrd_xcheck_tb.sv
vvp -n "$out/xcheck.vvp" | tee "$out/xcheck.log"
grep -q '^XCHECK PASS' "$out/xcheck.log"
