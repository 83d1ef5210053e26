#!/bin/bash
# Deliberate test bug R1: the sequencer hands the reader the input stream's current sector mask
# instead of the mask kept with the buffer half, so bench run masks must fail.
# Deliberate test bug R2: the estimator's sample store is read on a fixed delay of 53 cycles after
# each write instead of once per decision, so bench run stalls_long must fail.
# Deliberate test bug R3: the survivor always flushes 48 bits at a sector's end instead of
# min(N, 48), so bench run lengths must fail.
# Deliberate test bug R4: the reset is taken out of the clock gate enable of the estimator's cross
# product sums, so the sums stay stale through a core reset and bench run core_reset must fail.
# Deliberate test bug R10: a core reset clears the register file's acknowledge and read data,
# so bench run core_reset must fail.
# Deliberate test bug R4b: the reset is taken out of the clock gate enables of the decision
# packer's bit counter and bytes and of the output register, so a core reset that comes while the
# detector is stopped in mid-beat leaves the packer there and bench run core_reset must fail.
set -u
cd "$(dirname "$0")/../.."
work=${FAULTS_WORK:-build/faults/review}
mkdir -p "$work"

# FAULTS
apply_fault() {
  python3 - "$1" "$2" <<'PY'
import sys

finding, folder = sys.argv[1], sys.argv[2]

def edit(name, old, new):
    path = folder + "/" + name
    text = open(path).read()
    assert text.count(old) == 1, (name, old)
    open(path, "w").write(text.replace(old, new))

if finding == "R1":
    edit("mrd_sequencer.sv",
         "      rd_mask <= half_mask[read_half];\n",
         "      rd_mask <= beat_mask;\n")
elif finding == "R2":
    edit("mrd_noise_estimator.sv",
         "    .pop        (dec_valid),\n",
         "    .pop        (pop_delay[52]),\n")
    edit("mrd_noise_estimator.sv",
         "  mrd_sample_fifo #(\n",
         "  logic [52:0] pop_delay;\n\n"
         "  always_ff @(posedge clk) begin\n"
         "    pop_delay <= {pop_delay[51:0], w_valid & ~rst};\n"
         "  end\n\n"
         "  mrd_sample_fifo #(\n")
elif finding == "R3":
    edit("mrd_survivor.sv",
         "  assign flush_emit = flush_active & (flush_remaining <= steps);\n",
         "  assign flush_emit = flush_active;\n")
elif finding == "R4":
    edit("mrd_noise_estimator.sv",
         "      .enable      ((valid_product & pair_active[k]) | clear),\n",
         "      .enable      ((valid_product & pair_active[k]) | est_start),\n")
elif finding == "R10":
    edit("mrd_registers.sv",
         "    if (respond) begin\n      ack <= 1'b1;\n",
         "    if (rst) begin\n      ack <= 1'b0;\n    end else if (respond) begin\n      ack <= 1'b1;\n")
    edit("mrd_registers.sv",
         "    .enable      (respond),\n",
         "    .enable      (respond | rst),\n")
elif finding == "R4b":
    edit("mrd_stream_out.sv",
         "    .enable      (dec_valid | rst),\n",
         "    .enable      (dec_valid),\n")
    edit("mrd_stream_out.sv",
         "      .enable      ((dec_valid & (current | (dec_last & above))) | rst),\n",
         "      .enable      (dec_valid & (current | (dec_last & above))),\n")
    edit("mrd_stream_out.sv",
         "    .enable      (load_out | rst),\n",
         "    .enable      (load_out),\n")
else:
    sys.exit("unknown finding " + finding)
PY
}

# RUNS THAT MUST FAIL
runs_of() {
  case $1 in
    R1) echo masks ;;
    R2) echo stalls_long ;;
    R3) echo lengths ;;
    R4) echo core_reset ;;
    R10) echo core_reset ;;
    R4b) echo core_reset ;;
  esac
}

# ONE FINDING
# Writes one line to result: FAILED for a run that failed as expected, SURVIVED or BROKEN otherwise.
check_finding() {
  local finding=$1
  local folder=$work/$finding
  rm -rf "$folder"
  mkdir -p "$folder/rtl"
  cp rtl/*.sv "$folder/rtl/"
  if ! apply_fault "$finding" "$folder/rtl" > "$folder/apply.log" 2>&1; then
    echo "BROKEN fault edit did not apply, see $folder/apply.log" > "$folder/result"
    return
  fi

  local design="$folder/rtl/mrd_pkg.sv $(ls $folder/rtl/*.sv | grep -v mrd_pkg.sv) tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeram_256x64.v"
  if ! verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
      -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -O1 -CFLAGS -O1 \
      $design tb/mrd_tb.sv --top-module mrd_tb -Mdir "$folder/obj" > "$folder/build.log" 2>&1; then
    echo "BROKEN build failed, see $folder/build.log" > "$folder/result"
    return
  fi

  local line=""
  local verdict=FAILED
  for run in $(runs_of "$finding"); do
    local log=$folder/$run.log
    local extra=""
    [ "$run" = stalls ] && extra="+seed=1"
    timeout 1800 "$folder/obj/Vmrd_tb" +verilator+seed+1 +test=$run $extra +period_ns=1.111 > "$log" 2>&1
    local seen
    seen=$(grep -m1 '%Error\|BENCH FAIL' "$log")
    if [ -z "$seen" ] && grep -q '^BENCH PASS' "$log"; then
      verdict=SURVIVED
      seen="BENCH PASS"
    fi
    if [ -z "$seen" ]; then
      [ "$verdict" = FAILED ] && verdict=BROKEN
      seen="no verdict in $log"
    fi
    line="$line $run: ${seen:0:160};"
  done
  echo "$verdict$line" > "$folder/result"
}

# Two findings at a time, two build threads each; arguments pick some of them
findings=${*:-R1 R2 R3 R4 R10 R4b}
set -- $findings
while [ $# -gt 0 ]; do
  check_finding "$1" &
  if [ $# -gt 1 ]; then
    check_finding "$2" &
    shift
  fi
  shift
  wait
done

status=0
for finding in $findings; do
  result=$(cat "$work/$finding/result" 2>/dev/null || echo "BROKEN no result")
  printf "%-4s %s\n" "$finding" "$result"
  case $result in
    FAILED*) ;;
    *) status=1 ;;
  esac
done
exit $status
