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
         "    .pop         (dec_valid),\n",
         "    .pop         (pop_delay[52]),\n")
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

. tests/faults/fault_runs.sh

# Arguments pick some of the findings
run_findings ${*:-R1 R2 R3 R4 R10 R4b}
