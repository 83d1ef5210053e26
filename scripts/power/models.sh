#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

folder=${1:?usage: scripts/power/models.sh FOLDER}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
mkdir -p "$folder"

# LOGIC CELLS
# Yosys models every cell from its Liberty function, but leaves out the clock gates
read_commands=""
for lib in "$platform"/lib/NLDM/asap7sc7p5t_*_{R,L,SL}VT_TT_*.lib*; do
  read_commands="$read_commands read_liberty -ignore_miss_func $lib;"
done
if ! TMPDIR=/tmp yosys -q -p "$read_commands write_verilog -noattr $folder/liberty.v" > "$folder/yosys.log" 2>&1; then
  echo "yosys could not model the Liberty, see $folder/yosys.log"
  exit 1
fi
awk -f scripts/power/models.awk "$folder/liberty.v" > "$folder/cells.v"

# CLOCK GATES
# Every size and flavour behaves as our model of the smallest one
gates=$(grep -ho 'cell (ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]*)' "$platform"/lib/NLDM/asap7sc7p5t_SEQ_*VT_TT_*.lib \
  | sed 's/cell (\(.*\))/\1/' | sort -u)
for gate in $gates; do
  [ "$gate" = ICGx1_ASAP7_75t_R ] && continue
  echo "module $gate (output GCLK, input ENA, input SE, input CLK);"
  echo "  ICGx1_ASAP7_75t_R model (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));"
  echo "endmodule"
done > "$folder/gates.v"

# FILL, TAP AND DECAP CELLS
physical=$(awk '/^MACRO/ {name = $2} /^ *CLASS CORE (SPACER|WELLTAP)/ {print name}' \
  "$platform"/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef | sort -u)
for cell in $physical; do
  echo "module $cell ();"
  echo "endmodule"
done > "$folder/physical.v"

echo "$folder/cells.v $folder/gates.v $folder/physical.v tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeram_256x64.v"
