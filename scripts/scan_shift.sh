#!/bin/sh
set -e

db=${MDS_DB:-build/mds/results/ihp-sg13g2/mds/base/3_place.odb}
work=${MDS_WORK:-build/mds/scan_shift}
mkdir -p "$work"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# netlist of the placed database, and its chain lengths
MDS_DB=$db MDS_NETLIST=$work/mds.v openroad -no_init -no_splash -exit scripts/scan_netlist.tcl > "$work/netlist.log" 2>&1 || {
  grep -E "FAIL|ERROR|Error" "$work/netlist.log" >&2
  exit 1
}
grep -E "^(chain|damage)" "$work/netlist.log"
lengths=$(awk '/^chain [0-9]+ / { printf " +length%s=%s", $2, $5 }' "$work/netlist.log")

# the kit's flops switch in zero time, so flops behind a clock gate would take their neighbour's new
# value; a copy of the models gives every flop output 1 ns
awk '/^module sg13g2_s?df/ { flop = 1 } /^endmodule/ { flop = 0 }
     flop && /buf \(Q, / { sub(/buf \(/, "buf #1 (") } { print }' "$cells/sg13g2_stdcell.v" > "$work/sg13g2_stdcell.v"

iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb tests/cases/scan_shift_tb.sv "$work/mds.v" \
  "$work/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$work/compile.log" 2>&1 || {
  tail -20 "$work/compile.log" >&2
  exit 1
}
# shellcheck disable=SC2086
vvp -n "$work/scan_shift.vvp" $lengths > "$work/sim.log" 2>&1
grep -E "^(chain|PASS|FAIL|ERROR)" "$work/sim.log"
grep -q "^PASS scan shift" "$work/sim.log"
