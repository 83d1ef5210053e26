#!/bin/sh
# Deliberate faults in a copy of the built floorplan database that the floorplan check must catch:
# unpinned_strap: one M9 strap of VSS loses its pin box, as the second set of straps had no pins
# while the mesh grid was drawn without -pins M9.
# The unchanged copy is checked too, and must pass the same line. Needs the floorplan of make place.
set -e
cd "$(dirname "$0")/../.."
work=${WORK_HOME:-build/flow}
results=$work/results/asap7/mrd/${FLOW_VARIANT:-base}
test -f "$results/2_floorplan.odb" || { echo "no floorplan database $results/2_floorplan.odb: run make place first"; exit 1; }
line="every M9 supply strap is a pin of its net"
status=0
for fault in none unpinned_strap; do
  variant=fault_$fault
  copy=$work/results/asap7/mrd/$variant
  rm -rf "$copy" "$work/logs/asap7/mrd/$variant" "$work/reports/asap7/mrd/$variant"
  mkdir -p "$copy"
  cp "$results/2_floorplan.sdc" "$copy/"
  FAULT=$fault SOURCE_DB="$results/2_floorplan.odb" TARGET_DB="$copy/2_floorplan.odb" \
    openroad -no_init -exit -threads 1 -python /dev/stdin > "$copy/fault.log" 2>&1 <<'PY'
import os
import openroad
from openroad import Design, Tech
import odb
tech = Tech()
design = Design(tech)
design.readDb(os.environ["SOURCE_DB"])
block = design.getBlock()
if os.environ["FAULT"] == "unpinned_strap":
    removed = False
    for bterm in block.findNet("VSS").getBTerms():
        for bpin in bterm.getBPins():
            if any(box.getTechLayer().getName() == "M9" for box in bpin.getBoxes()):
                odb.dbBPin_destroy(bpin)
                removed = True
                break
        if removed:
            break
    assert removed, "no M9 pin box of VSS to remove"
design.writeDb(os.environ["TARGET_DB"])
print("written")
PY
  grep -q '^written' "$copy/fault.log" || { echo "$fault: the copy could not be written, see $copy/fault.log"; status=1; continue; }
  make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG=flow/config.mk WORK_HOME="$work" \
    FLOW_VARIANT=$variant NUM_CORES=1 run RUN_SCRIPT=scripts/check_floorplan.tcl \
    RUN_LOG_NAME_STEM=check_floorplan_fault CHECK_STAGE=2_floorplan > "$copy/check.txt" 2>&1 || true
  result=$(grep -m1 "^\(ok\|FAIL\) *$line" "$copy/check.txt" || true)
  if [ -z "$result" ]; then
    echo "$fault: the check printed no line '$line', see $copy/check.txt"
    status=1
  elif [ "$fault" = none ]; then
    case "$result" in ok*) echo "unchanged copy: passed, $result" ;; *) echo "unchanged copy: failed, $result"; status=1 ;; esac
  else
    case "$result" in FAIL*) echo "$fault: caught, $result" ;; *) echo "$fault: not caught, $result"; status=1 ;; esac
  fi
done
exit $status
