#!/bin/sh
# usage: snapshot_hold.sh WORK GAP,READ...
# Builds the histogram unit alone with its bench (tests/cases/snapshot_hold_tb.sv) in Verilator, with
# assertions on, and runs it once for each case: a STOP close GAP cycles after a strobe close, with a histogram
# read started READ cycles before the strobe close (0 for none). With MDS_DAMAGE set to a sed script, the RTL is
# a copy with that edit. Exits 0 only when every run ended (SNAPSHOT HOLD DONE) with no failed assertion.
set -e
work=$1
shift
[ -n "$work" ] && [ $# -gt 0 ] || { echo "usage: snapshot_hold.sh WORK GAP,READ..." >&2; exit 2; }
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for file in "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    tests/cases/snapshot_hold_tb.sv rtl/mds_sram.sv rtl/mds_hist.sv; do
  [ -f "$file" ] || { echo "FAIL snapshot_hold: missing $file" >&2; exit 1; }
done
rm -rf "$work"
mkdir -p "$work/rtl"
cp rtl/mds_sram.sv rtl/mds_hist.sv "$work/rtl/"
if [ -n "$MDS_DAMAGE" ]; then
  file=$(sed -n 's/^# file: //p' "$MDS_DAMAGE")
  [ -f "$work/rtl/$file" ] || { echo "FAIL snapshot_hold: $MDS_DAMAGE names no file of the bench" >&2; exit 1; }
  before=$(md5sum < "$work/rtl/$file")
  sed -i -f "$MDS_DAMAGE" "$work/rtl/$file"
  [ "$before" != "$(md5sum < "$work/rtl/$file")" ] || { echo "FAIL snapshot_hold: $MDS_DAMAGE changed nothing in $file" >&2; exit 1; }
  echo "damage: $(grep -v '^#' "$MDS_DAMAGE") in $file"
fi

verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN \
  -j 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir "$work/obj" --top-module snapshot_hold_tb -o snapshot_hold \
  tests/cases/snapshot_hold_tb.sv "$work/rtl/mds_sram.sv" "$work/rtl/mds_hist.sv" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; echo "FAIL snapshot_hold: the bench did not build" >&2; exit 1; }

# a failed assertion counts as an error but does not end the run, so the rows are still compared
failed=0
for case in "$@"; do
  gap=${case%,*}
  read=${case#*,}
  log="$work/gap${gap}_read${read}.log"
  what="STOP close $gap cycles after a strobe close, histogram read $read cycles ahead"
  [ "$read" != 0 ] || what="STOP close $gap cycles after a strobe close, no histogram read"
  what=$(echo "$what" | sed 's/ 1 cycles/ 1 cycle/g')
  status=0
  "$work/obj/snapshot_hold" +gap="$gap" +read="$read" +verilator+error+limit+1000 > "$log" 2>&1 || status=$?
  if [ $status -eq 0 ] && grep -q "^SNAPSHOT HOLD DONE$" "$log" && ! grep -q "Assertion failed\|%Error" "$log"; then
    echo "PASS snapshot_hold: $what"
  else
    grep -m 3 "SNAPSHOT HOLD FAIL" "$log" || true
    grep -m 2 "Assertion failed" "$log" || true
    grep -q "SNAPSHOT HOLD" "$log" || tail -3 "$log"
    echo "FAIL snapshot_hold: $what (exit $status, $log)"
    failed=1
  fi
done
exit $failed
