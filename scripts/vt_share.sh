#!/usr/bin/env bash
set -euo pipefail

usage="usage: scripts/vt_share.sh DESIGN [--limit PERCENT] [--top MODULE]
  DESIGN  database (.odb) or netlist (.v); the limit defaults to the specification's 25%
  and can only be tightened"

design=""
limit=25
top=mrd
while [ $# -gt 0 ]; do
  case $1 in
    --limit) limit=$2; shift 2 ;;
    --top) top=$2; shift 2 ;;
    -h|--help) echo "$usage"; exit 0 ;;
    -*) echo "$usage" >&2; exit 2 ;;
    *) design=$1; shift ;;
  esac
done
if [ -z "$design" ] || [ ! -f "$design" ]; then
  echo "$usage" >&2
  exit 2
fi

# A limit can be tightened below the specification's, never loosened
if ! awk -v l="$limit" 'BEGIN {exit !(l ~ /^[0-9.]+$/ && l <= 25)}'; then
  echo "the limit must be a number of percent no higher than 25" >&2
  exit 2
fi

export PLATFORM_DIR=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
export VT_DESIGN=$design
export VT_LIMIT=$limit
export VT_TOP=$top
log=$(mktemp)
trap 'rm -f "$log"' EXIT

# A run that ends without a verdict has failed
status=0
openroad -no_init -exit -threads 1 "$(dirname "$0")/vt_share.tcl" > "$log" 2>&1 || status=$?
if ! grep -q '^VT SHARE \(PASS\|FAIL\)' "$log"; then
  cat "$log"
  echo "VT SHARE FAIL: the count did not run"
  exit 1
fi
sed -n '/^flavour/,$p' "$log"
exit $status
