#!/bin/sh
# Deliberate test bug: the decision output's tlast flop loses its reset, so the
# four-state reset check must fail on this copy of the RTL.
set -e
cd "$(dirname "$0")/../.."
copy=build/faults/xcheck_rtl
rm -rf "$copy"
mkdir -p "$copy"
cp rtl/*.sv "$copy"/
python3 - "$copy/mrd_stream_out.sv" <<'PY'
import sys
path = sys.argv[1]
text = open(path).read()
old = "      out_data <= '0;\n      out_last <= 1'b0;\n"
assert text.count(old) == 1
open(path, "w").write(text.replace(old, "      out_data <= '0;\n"))
PY
if XCHECK_RTL="$copy" XCHECK_OUT=build/faults/xcheck scripts/xcheck.sh > build/faults/xcheck.txt 2>&1; then
  echo "xcheck passed on RTL whose output tlast has no reset"
  exit 1
fi
grep 'XCHECK FAIL' build/faults/xcheck.txt | head -3
