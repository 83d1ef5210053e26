#!/bin/bash
# One-line faults that change what the ports of mrd show, each on its own copy of the RTL, with the
# bench runs that must fail on them:
# P1 status_early: the ring node takes a frame's status byte in every cycle but the one in which it
#    takes the read data, so byte 9 reports the outcome of one cycle before byte 8 (rtl/mrd_ring_node.sv).
#    registers must fail: its reads with a stopped core clock put the acknowledge in that cycle.
# P2 valid_kept: the decision output's tvalid flop is no longer cleared by the port reset, so
#    m_axis_tvalid stays up one cycle into a core reset (rtl/mrd_stream_out.sv).
#    core_reset must fail: its port monitor checks tvalid from the fourth edge after core_rst_n falls.
# P3 column_neighbour: a node of the survivor's best-state tree whose right child wins takes the
#    decision bit of node 2k-1 instead of 2k+1 (rtl/mrd_survivor.sv).
#    noise must fail: its sectors of noise alone leave the states' paths unmerged at the decision depth.
# P4 ring_valid_kept: the ring output's valid flop loads forward_valid without the port reset's gate,
#    so ring_out_valid stays up one ring cycle into a ring reset cut in mid-frame (rtl/mrd_ring_node.sv).
#    ring_reset must fail: its ring monitor checks ring_out_valid from the fourth edge after ring_rst_n falls.
# P5 port_reset_early: the port reset is taken from the synchronizer's first stage, so every port flop
#    is cleared one edge before the logic may stop a transfer (rtl/mrd_reset_sync.sv).
#    core_reset must fail: a beat held at the third edge after core_rst_n falls is withdrawn.
#    ring_reset must fail: ring_out_valid falls at the third edge after ring_rst_n falls, in mid-frame.
# Arguments pick some of the faults. They go side by side, two build threads each.
set -u
cd "$(dirname "$0")/../.."
work=${FAULTS_WORK:-build/faults/port}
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

if finding == "P1":
    edit("mrd_ring_node.sv",
         "    if (slot_rdata) begin\n      status_held <=",
         "    if (!(slot_rdata)) begin\n      status_held <=")
elif finding == "P2":
    edit("mrd_stream_out.sv",
         "      if (rst_port) begin\n        out_valid <= 1'b0;\n",
         "      if (rst_port) begin\n        ;\n")
elif finding == "P4":
    edit("mrd_ring_node.sv",
         "      ring_out_valid <= forward_valid & ~rst_port;\n",
         "      ring_out_valid <= forward_valid;\n")
elif finding == "P5":
    edit("mrd_reset_sync.sv",
         "  assign rst_port = ~stage2 & ~test_mode;\n",
         "  assign rst_port = ~stage1 & ~test_mode;\n")
elif finding == "P3":
    edit("mrd_survivor.sv",
         "        node_column[k] = node_column[2 * k + 1];\n",
         "        node_column[k] = node_column[2 * k - 1];\n")
else:
    sys.exit("unknown finding " + finding)
PY
}

# RUNS THAT MUST FAIL
runs_of() {
  case $1 in
    P1) echo registers ;;
    P2) echo core_reset ;;
    P3) echo noise ;;
    P4) echo ring_reset ;;
    P5) echo core_reset ring_reset ;;
  esac
}

. tests/faults/fault_runs.sh

FAULT_JOBS=${FAULT_JOBS:-5} run_findings ${*:-P1 P2 P3 P4 P5}
