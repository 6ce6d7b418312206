#!/bin/sh
# usage: snapshot_hold.sh GAP WORK
# Builds the histogram unit alone with its bench (tests/cases/snapshot_hold_tb.sv) in Verilator, with
# assertions on, and runs it with wedge closes GAP cycles apart. Prints the run's log; exits 0 only when the
# run ended (SNAPSHOT HOLD DONE) with no failed assertion.
set -e
gap=$1
work=$2
[ -n "$gap" ] && [ -n "$work" ] || { echo "usage: snapshot_hold.sh GAP WORK" >&2; exit 2; }
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for file in "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
  [ -f "$file" ] || { echo "FAIL snapshot_hold: missing $file" >&2; exit 1; }
done
mkdir -p "$work"
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN \
  -j 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir "$work/obj" --top-module snapshot_hold_tb -o snapshot_hold \
  tests/cases/snapshot_hold_tb.sv rtl/mds_sram.sv rtl/mds_hist.sv \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; echo "FAIL snapshot_hold: the bench did not build" >&2; exit 1; }
status=0
"$work/obj/snapshot_hold" +gap="$gap" > "$work/run.log" 2>&1 || status=$?
cat "$work/run.log"
if [ $status -ne 0 ] || grep -q "Assertion failed" "$work/run.log" || ! grep -q "^SNAPSHOT HOLD DONE" "$work/run.log"; then
  echo "FAIL snapshot_hold: gap $gap cycles (exit $status)"
  exit 1
fi
echo "PASS snapshot_hold: gap $gap cycles, no snapshot change at a macro write"
