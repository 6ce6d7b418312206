#!/bin/sh
# usage: runs/grt-underflow/run.sh [folder]
#        runs/grt-underflow/run.sh --placed placed.def [folder]
set -u
cd "$(dirname "$0")/../../.."
placed=
if [ "${1:-}" = "--placed" ]; then
  placed=$2
  shift 2
fi
out=${1:-build/grt_case}
threads=${CASE_THREADS:-2}
failed=0

# an underflow shows as the router's own error or as a usage of 65535 in a report
route() {
  work=$1
  script=$2
  label=$3
  mkdir -p "$work"
  rm -f "$work"/*.rpt
  CASE_WORK=$work timeout 1800 openroad -no_init -no_splash -threads "$threads" -exit -log "$work/run.log" \
    "$script" > /dev/null 2>&1
  code=$?
  if grep -q 'GRT-022[89]\|usage=65535' "$work/run.log" || cat "$work"/*.rpt 2>/dev/null | grep -q 'usage:6553[0-5]'; then
    result=underflow
  elif [ $code -eq 0 ] && grep -q 'GRT-0014' "$work/run.log"; then
    result=routed
  else
    result="failed($code)"
    failed=1
  fi
  overflow=$(awk '/^Total +[0-9]/ {value = $NF} END {print value}' "$work/run.log")
  printf '%-32s %-10s %s\n' "$label" "$result" "${overflow:-}"
  grep -h 'GRT-022[89]' "$work/run.log"
}

if [ -n "$placed" ]; then
  for east in keep 820.80; do
    for adjustment in first flow; do
      export CASE_DEF=$placed CASE_EAST_X=$east CASE_ADJUSTMENT=$adjustment
      route "$out/placed-$east-$adjustment" runs/grt-underflow/placed.tcl "east column $east, $adjustment"
    done
  done
  exit $failed
fi

for geometry in old new; do
  for load in plain congested; do
    for adjustment in flow first; do
      export CASE_GEOMETRY=$geometry CASE_LOAD=$load CASE_ADJUSTMENT=$adjustment
      route "$out/$geometry-$load-$adjustment" runs/grt-underflow/case.tcl "$geometry $load $adjustment"
    done
  done
done
exit $failed
