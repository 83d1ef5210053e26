#!/bin/sh
# Deliberate test bugs, one copy of the RTL each, that the four-state reset check must catch:
# unreset_last: the decision output's tlast flop loses its reset.
# gate_without_reset: the decision output register's clock gate loses the reset term of its
# enable, so the reset never reaches the flops behind it (review finding R4).
set -e
cd "$(dirname "$0")/../.."
status=0
for fault in unreset_last gate_without_reset; do
  copy=build/faults/xcheck_$fault
  rm -rf "$copy"
  mkdir -p "$copy/rtl"
  cp rtl/*.sv "$copy/rtl/"
  python3 - "$copy/rtl/mrd_stream_out.sv" "$fault" <<'PY'
import sys
path, fault = sys.argv[1], sys.argv[2]
text = open(path).read()
if fault == "unreset_last":
    old, new = "      out_data <= '0;\n      out_last <= 1'b0;\n", "      out_data <= '0;\n"
else:
    old, new = "    .enable      (load_out | rst),", "    .enable      (load_out),"
assert text.count(old) == 1
open(path, "w").write(text.replace(old, new))
PY
  if XCHECK_RTL="$copy/rtl" XCHECK_OUT="$copy" scripts/xcheck.sh > "$copy/xcheck.txt" 2>&1; then
    echo "$fault: not caught"
    status=1
  else
    echo "$fault: caught, $(grep -m1 'XCHECK FAIL' "$copy/xcheck.txt")"
  fi
done
exit $status
