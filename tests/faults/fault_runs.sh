# Shared part of the fault scripts that build the bench on a copy of the RTL with one fault in it and
# run the bench runs that must catch it. The script that sources this file sets work (its scratch
# folder) and defines two functions:
#   apply_fault FINDING FOLDER   edits the copy of the RTL in FOLDER, failing if an edit does not apply
#   runs_of FINDING              names the bench runs that must fail
# run_findings FINDING... checks FAULT_JOBS findings at a time (default 2, two build threads each),
# prints one line for each and returns 1 unless every named run of every finding failed.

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
  if [ -z "$line" ]; then
    verdict=BROKEN
    line=" no bench run named for this finding"
  fi
  echo "$verdict$line" > "$folder/result"
}

# ALL FINDINGS
run_findings() {
  local findings="$*"
  local jobs=${FAULT_JOBS:-2}
  local started=0
  local finding
  [ -n "$findings" ] || { echo "no findings to check"; return 1; }
  for finding in $findings; do
    check_finding "$finding" &
    started=$((started + 1))
    if [ "$started" -ge "$jobs" ]; then
      wait
      started=0
    fi
  done
  wait

  local status=0
  local result
  for finding in $findings; do
    result=$(cat "$work/$finding/result" 2>/dev/null || echo "BROKEN no result")
    printf "%-4s %s\n" "$finding" "$result"
    case $result in
      FAILED*) ;;
      *) status=1 ;;
    esac
  done
  return $status
}
