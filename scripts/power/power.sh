#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

usage="usage: scripts/power/power.sh DESIGN [--spef FILE] [--out DIR] [--reports DIR] [--scope SCOPE] [--saif RUN=FILE] [--reuse]
  DESIGN    placed or routed database (.odb), or netlist (.v) for a first look without parasitics
  --spef    parasitics of the database (default: the .spef beside it, else placement estimates)
  --out     work folder (default build/power/run)
  --reports folder for the hand-off reports of the three runs (default: none written)
  --scope   SAIF scope of the design (default mrd_power_harness/bench/dut)
  --saif    take this activity file for RUN (workload, two_reads or idle) instead of simulating it
  --reuse   take the activity files of an earlier call in the work folder"

# OPTIONS
design=""
spef=""
out=build/power/run
reports=""
scope=mrd_power_harness/bench/dut
reuse=0
declare -A given_saif
given_count=0
while [ $# -gt 0 ]; do
  case $1 in
    --spef) spef=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --reports) reports=$2; shift 2 ;;
    --scope) scope=$2; shift 2 ;;
    --saif) given_saif[${2%%=*}]=$(realpath "${2#*=}"); given_count=$((given_count + 1)); shift 2 ;;
    --reuse) reuse=1; shift ;;
    -h|--help) echo "$usage"; exit 0 ;;
    -*) echo "$usage" >&2; exit 2 ;;
    *) design=$1; shift ;;
  esac
done

# HAND-OFF REPORTS
# The reports of an earlier call go first, so that a call that fails leaves none behind. Each new
# one records the digest of the database, which the views' check compares with its own.
if [ -n "$reports" ]; then
  mkdir -p "$reports"
  reports=$(realpath "$reports")
  rm -f "$reports"/mrd_power_{four_reads,two_reads,idle}.rpt
fi

if [ -z "$design" ] || [ ! -f "$design" ]; then
  echo "$usage" >&2
  exit 2
fi
if [ -n "$spef" ] && [ ! -f "$spef" ]; then
  echo "POWER FAIL: no parasitics file $spef"
  exit 2
fi
for run in "${!given_saif[@]}"; do
  case $run in
    workload|two_reads|idle) ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done
if [ -z "$spef" ] && [ "${design##*.}" = odb ] && [ -f "${design%.odb}.spef" ]; then
  spef=${design%.odb}.spef
fi

runs="workload two_reads idle"
mkdir -p "$out"
out=$(realpath "$out")
design_given=$design
design=$(realpath "$design")
[ -z "$spef" ] || spef=$(realpath "$spef")
design_sha256=$(sha256sum "$design" | cut -d' ' -f1)

export PLATFORM_DIR=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
export POWER_DESIGN=$design
export POWER_SPEF=$spef
export POWER_SCOPE=$scope
export POWER_SDC=constraints/mrd_func.sdc
# The specification sets its power targets at the slow corner (0.63 V, 100 C)
export POWER_CORNER=SS
export POWER_REPORTS=$reports
export POWER_DESIGN_SHA256=$design_sha256
export POWER_REUSE=$reuse

fail() {
  echo "POWER FAIL: $*"
  exit 1
}

step_start() {
  step_name=$1
  step_seconds=$SECONDS
  echo "== $step_name"
}

step_end() {
  echo "   $step_name took $((SECONDS - step_seconds)) s"
}

# NETLIST
# The netlist is written from the design as the analysis reads it, under the same names
step_start netlist
POWER_STEP=netlist POWER_FLAVOURS="R L SL" POWER_NETLIST=$out/netlist.v \
  openroad -no_init -exit -threads 1 scripts/power/power.tcl > "$out/netlist.log" 2>&1 \
  || fail "writing the netlist failed, see $out/netlist.log"
grep 'instances renamed' "$out/netlist.log"
flavours=$(grep -o '_ASAP7_75t_[A-Z]*' "$out/netlist.v" | sort -u | sed 's/_ASAP7_75t_//' | tr '\n' ' ')
echo "   threshold flavours in the netlist: $flavours"
step_end

# CELL MODELS
step_start "cell models"
models=$(scripts/power/models.sh "$out/models") || fail "$models"
step_end

# SIMULATION MODEL
sources="$models $out/netlist.v rtl/mrd_pkg.sv tb/mrd_tb.sv tb/harness/mrd_power_harness.sv"
digest=$(cat $sources | sha256sum | cut -d' ' -f1)
if [ $given_count -lt 3 ] && [ $reuse = 0 ]; then
  step_start "simulation model"
  if [ -x "$out/obj/sim" ] && [ "$(cat "$out/obj/sources.sha256" 2>/dev/null)" = "$digest" ]; then
    echo "   sources unchanged, model kept"
  else
    rm -rf "$out/obj"
    verilator --binary --timing --trace-saif --trace-underscore -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
      --top-module mrd_power_harness -j 3 --Mdir "$out/obj" -o sim $sources > "$out/verilator.log" 2>&1 \
      || fail "verilator failed, see $out/verilator.log"
    echo "$digest" > "$out/obj/sources.sha256"
  fi
  step_end
fi

# SIMULATION
# Four and two reads run side by side; idle follows with the length of the four-read window.
# A simulated run leaves window.txt: opening and closing time in ps, and core cycles.
# An activity file given for a run stands in for its simulation, window and all.
simulate() {
  local run=$1
  shift
  mkdir -p "$out/$run"
  rm -f "$out/$run/activity.saif" "$out/$run/window.saif" "$out/$run/window.txt"
  "$out/obj/sim" +test=$run +saif=$out/$run/activity.saif "$@" > "$out/$run/sim.log" 2>&1 || true
  sed -n 's/^POWER WINDOW test .* open \([0-9]*\) ps close \([0-9]*\) ps cycles \([0-9]*\)$/\1 \2 \3/p' \
    "$out/$run/sim.log" > "$out/$run/window.txt"
}

to_simulate() {
  [ -z "${given_saif[$1]:-}" ] && [ $reuse = 0 ]
}

step_start simulation
for run in workload two_reads; do
  if to_simulate $run; then
    simulate $run &
  fi
done
wait
if to_simulate idle; then
  [ -s "$out/workload/window.txt" ] || fail "the idle run takes its length from a four-read window, and there is none"
  simulate idle +window_cycles="$(cut -d' ' -f3 "$out/workload/window.txt")"
fi

declare -A saif
for run in $runs; do
  if to_simulate $run; then
    grep -q '^POWER WINDOW CLOSED' "$out/$run/sim.log" || fail "the $run run failed, see $out/$run/sim.log"
    read -r open close cycles < "$out/$run/window.txt"
    awk -v open="$open" -v top="${scope%%/*}" -f scripts/power/window.awk "$out/$run/activity.saif" \
      > "$out/$run/window.saif" || fail "the $run activity could not be cut to its window"
    rm "$out/$run/activity.saif"
    saif[$run]=$out/$run/window.saif
    echo "   $run: $cycles core cycles from $open ps, $(grep -o 'walltime [0-9.]* s' "$out/$run/sim.log")"
  elif [ -n "${given_saif[$run]:-}" ]; then
    saif[$run]=${given_saif[$run]}
    echo "   $run: activity taken as it is from ${given_saif[$run]}"
  else
    saif[$run]=$out/$run/window.saif
    echo "   $run: activity of an earlier call"
  fi
  [ -s "${saif[$run]}" ] || fail "no activity for the $run run"
done
step_end

# POWER
step_start "power analysis"
for run in $runs; do
  mkdir -p "$out/$run"
  rm -f "$out/$run/result.txt"
  POWER_STEP=analysis POWER_FLAVOURS="$flavours" POWER_SAIF=${saif[$run]} POWER_OUT=$out/$run \
    openroad -no_init -exit -threads 1 scripts/power/power.tcl > "$out/$run/analysis.log" 2>&1 &
done
wait
for run in $runs; do
  [ -s "$out/$run/result.txt" ] || fail "power analysis of the $run run failed, see $out/$run/analysis.log"
done
step_end

# RESULTS
tclsh scripts/power/summary.tcl "$out" "$design_given" "${!given_saif[*]}"
