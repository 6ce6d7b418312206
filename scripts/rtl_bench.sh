#!/bin/sh
# usage: rtl_bench.sh TOP WORK PLUSARGS...
# Builds a testbench of the RTL (tests/cases/TOP.sv, else tb/TOP.sv) in Verilator and runs it once for each
# plusargs entry. With MDS_DAMAGE set to a sed script, the RTL is a copy with that edit. With MDS_TAPS set, the
# copy of mds_pkg has that many taps. Exits 0 only when every run prints BENCH PASS, and no run prints BENCH
# FAIL or an error.
set -e
top=$1
work=$2
shift 2
[ -n "$top" ] && [ -n "$work" ] && [ $# -gt 0 ] || { echo "usage: rtl_bench.sh TOP WORK PLUSARGS..." >&2; exit 2; }
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
bench=tests/cases/$top.sv
[ -f "$bench" ] || bench=tb/$top.sv
for file in "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$bench"; do
  [ -f "$file" ] || { echo "FAIL $top: missing $file" >&2; exit 1; }
done
rm -rf "$work"
mkdir -p "$work/rtl"
cp rtl/*.sv "$work/rtl/"
if [ -n "$MDS_DAMAGE" ]; then
  file=$(sed -n 's/^# file: //p' "$MDS_DAMAGE")
  before=$(md5sum < "$work/rtl/$file")
  sed -i -f "$MDS_DAMAGE" "$work/rtl/$file"
  [ "$before" != "$(md5sum < "$work/rtl/$file")" ] || { echo "FAIL $top: $MDS_DAMAGE changed nothing in $file" >&2; exit 1; }
  echo "damage: $(grep -v '^#' "$MDS_DAMAGE") in $file"
fi
if [ -n "$MDS_TAPS" ]; then
  sed -i "s/localparam int TAPS = [0-9]*;/localparam int TAPS = $MDS_TAPS;/" "$work/rtl/mds_pkg.sv"
  grep -q "localparam int TAPS = $MDS_TAPS;" "$work/rtl/mds_pkg.sv" || { echo "FAIL $top: TAPS not set in mds_pkg.sv" >&2; exit 1; }
  echo "TAPS = $MDS_TAPS in the copy of mds_pkg.sv"
fi

# the design's files in the order of design.json
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" | sed "s#rtl/#$work/rtl/#g")
extra=
[ "$top" = mds_gate_tb ] && extra=tests/cases/mds_gate_probe.sv
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN \
  -Wno-UNOPTFLAT -DFUNCTIONAL -j 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir "$work/obj" --top-module "$top" -o bench \
  -Itb -I"$work/rtl" tests/cases/kit_cells.sv "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  $files tb/mds_model.sv tb/mds_stimulus.sv tb/mds_bench.sv $extra "$bench" \
  > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; echo "FAIL $top: the bench did not build" >&2; exit 1; }

failed=0
for plusarg in "$@"; do
  name=$(echo "$plusarg" | sed 's/^+//; s/=/_/g')
  status=0
  "$work/obj/bench" "$plusarg" +period_ns=8.333 > "$work/$name.log" 2>&1 || status=$?
  # Verilator prints its own report after the bench's last line
  if [ $status -eq 0 ] && grep -q "^BENCH PASS$" "$work/$name.log" && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$work/$name.log"; then
    echo "PASS $top $plusarg"
  else
    grep -m 5 "^ERROR" "$work/$name.log" || tail -3 "$work/$name.log"
    echo "FAIL $top $plusarg (exit $status, $work/$name.log)"
    failed=1
  fi
done
exit $failed
