#!/bin/sh
set -e

db=${MDS_DB:-build/mds/results/ihp-sg13g2/mds/base/6_final.odb}
work=${MDS_WORK:-build/mbist_sim}
mkdir -p "$work"
rm -f "$work/mds.v" "$work/macros.txt" "$work/mbist_macros.svh" "$work/mbist.vvp" "$work/sim.log"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for file in "$db" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
  if [ ! -f "$file" ]; then
    echo "FAIL mbist: no file $file"
    exit 1
  fi
done

# netlist and macro instances of the database
MDS_DB=$db MDS_NETLIST=$work/mds.v MDS_MACROS=$work/macros.txt \
  openroad -no_init -no_splash -threads 2 -exit scripts/mbist_netlist.tcl > "$work/netlist.log" 2>&1 || {
  grep -E "FAIL|ERROR|Error" "$work/netlist.log" || tail -5 "$work/netlist.log"
  echo "FAIL mbist: netlist not written from $db"
  exit 1
}
grep -E "^(macros|damage)" "$work/netlist.log"
if [ ! -s "$work/mds.v" ] || [ ! -s "$work/macros.txt" ]; then
  echo "FAIL mbist: empty netlist or macro list"
  exit 1
fi

# BIST pins of every macro, with names for the report
awk '{ macro[n++] = $0 }
  END {
    printf "localparam int MACROS = %d;\n", n
    printf "wire [MACROS-1:0] bist_clock;\nwire [MACROS-1:0] bist_enable;\nwire [MACROS-1:0] bist_memory_enable;\n"
    printf "wire [MACROS-1:0] bist_write_enable;\nwire [MACROS-1:0] bist_read_enable;\nwire [64*MACROS-1:0] bist_data;\n"
    printf "wire [MACROS-1:0] memory_enable;\n"
    for (i = 0; i < n; i++) {
      path = "dut." macro[i]
      printf "assign bist_clock[%d] = %s.A_BIST_CLK;\n", i, path
      printf "assign bist_enable[%d] = %s.A_BIST_EN;\n", i, path
      printf "assign bist_memory_enable[%d] = %s.A_BIST_MEN;\n", i, path
      printf "assign bist_write_enable[%d] = %s.A_BIST_WEN;\n", i, path
      printf "assign bist_read_enable[%d] = %s.A_BIST_REN;\n", i, path
      printf "assign bist_data[%d +: 64] = %s.A_BIST_DIN;\n", 64 * i, path
      printf "assign memory_enable[%d] = %s.A_MEN;\n", i, path
    }
    printf "function automatic string macro_name(input int index);\n  case (index)\n"
    for (i = 0; i < n; i++) {
      name = macro[i]
      sub(/^\\/, "", name)
      sub(/ $/, "", name)
      printf "    %d: return \"%s\";\n", i, name
    }
    printf "    default: return \"\";\n  endcase\nendfunction\n"
  }' "$work/macros.txt" > "$work/mbist_macros.svh"

# the kit's flops switch in zero time, so flops behind a clock tree would take their neighbour's new
# value; a copy of the models gives every flop output 1 ns
awk '/^module sg13g2_s?df/ { flop = 1 } /^endmodule/ { flop = 0 }
     flop && /buf \(Q, / { sub(/buf \(/, "buf #1 (") } { print }' "$cells/sg13g2_stdcell.v" > "$work/sg13g2_stdcell.v"

iverilog -g2012 -I "$work" -o "$work/mbist.vvp" -s mbist_tb tests/cases/mbist_tb.sv "$work/mds.v" \
  "$work/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$work/compile.log" 2>&1 || {
  tail -20 "$work/compile.log"
  echo "FAIL mbist: testbench does not compile"
  exit 1
}

status=0
timeout 1800 vvp -n "$work/mbist.vvp" > "$work/sim.log" 2>&1 || status=$?
grep -E "^(BIST_CTRL|SCAN_CTRL|L0 and L1|H0 to H7|macro|FIGURE|PASS|FAIL)|answered" "$work/sim.log" || true
if [ $status -ne 0 ]; then
  echo "FAIL mbist: simulation stopped with status $status"
  exit 1
fi
if grep -q "^FAIL" "$work/sim.log" || ! grep -q "^PASS mbist" "$work/sim.log"; then
  grep -q "^FAIL" "$work/sim.log" || echo "FAIL mbist: simulation ended without a verdict"
  exit 1
fi
