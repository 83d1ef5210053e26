#!/bin/sh
# The lane-gating check on the design as it is, and on three deliberate test bugs, one copy of the
# RTL each, that it must catch. The first two are the mutants that sign-off's mutant run leaves alive,
# since each gives the same outputs at the ports; the third is one of the estimator's gates of lanes 0
# and 1, which only the upper_reads run reaches:
# pair_gate_open: the noise estimator's cross-product pair 8, lanes (3,2), counts whatever lanes are used.
# row0_gate_open: the whitening's row 0 output register is clocked at every position.
# pair10_gate_open: the noise estimator's pair 1, lanes (1,0), counts whatever lanes are used.
# The four runs go side by side.
set -e
cd "$(dirname "$0")/../.."
for fault in pair_gate_open row0_gate_open pair10_gate_open; do
  copy=build/faults/lane_gating_$fault
  rm -rf "$copy"
  mkdir -p "$copy/rtl"
  cp rtl/*.sv "$copy/rtl/"
  python3 - "$copy/rtl" "$fault" <<'PY'
import sys
folder, fault = sys.argv[1], sys.argv[2]
if fault in ("pair_gate_open", "pair10_gate_open"):
    path = folder + "/mrd_noise_estimator.sv"
    old = "      assign pair_active[K] = lane_active[i] & lane_active[j];"
    pair = 8 if fault == "pair_gate_open" else 1
    new = f"      assign pair_active[K] = (K == {pair}) ? 1'b1 : (lane_active[i] & lane_active[j]);"
else:
    path = folder + "/mrd_whiten.sv"
    old = "      .enable      (row_load[i] | rst),"
    new = "      .enable      (row_load[i] | ((i == 0) ? 1'b1 : rst)),"
text = open(path).read()
assert text.count(old) == 1, (path, old)
open(path, "w").write(text.replace(old, new))
PY
done
scripts/lane_gating.sh --out build/faults/lane_gating_clean > build/faults/lane_gating_clean.txt 2>&1 &
clean=$!
for fault in pair_gate_open row0_gate_open pair10_gate_open; do
  copy=build/faults/lane_gating_$fault
  scripts/lane_gating.sh --out "$copy" --rtl "$copy/rtl" > "$copy.txt" 2>&1 &
done
status=0
wait $clean || status=1
wait || true
cat build/faults/lane_gating_clean.txt
for fault in pair_gate_open row0_gate_open pair10_gate_open; do
  copy=build/faults/lane_gating_$fault
  if grep -q '^LANE GATING PASS' "$copy.txt"; then
    echo "$fault: not caught"
    status=1
  elif grep -q '^LANE GATING FAIL' "$copy.txt" && grep -q 'LANE GATING ERROR' "$copy"/*.log; then
    echo "$fault: caught, $(grep -h -m1 'LANE GATING ERROR' "$copy"/*.log | head -1)"
  else
    echo "$fault: the check did not run, see $copy.txt"
    status=1
  fi
done
exit $status
