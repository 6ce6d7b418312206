#!/bin/sh
set -e

db=${MDS_DB:-build/mds/results/ihp-sg13g2/mds/base/6_final.odb}
work=${MDS_WORK:-build/four_state}
mkdir -p "$work"
rm -f "$work/mds.v" "$work/switched_nets.txt" "$work/aon_state.txt" "$work/macros.txt" "$work/four_state_watch.svh" \
  "$work/four_state.vvp" "$work/sim.log"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
if [ ! -f "$db" ]; then
  echo "FAIL four-state: no database $db"
  exit 1
fi

# netlist, switched nets and always-on state elements of the database
MDS_DB=$db MDS_NETLIST=$work/mds.v MDS_SWITCHED_NETS=$work/switched_nets.txt MDS_AON_STATE=$work/aon_state.txt \
  MDS_MACROS=$work/macros.txt openroad -no_init -no_splash -threads 2 -exit scripts/four_state_netlist.tcl > "$work/netlist.log" 2>&1 || {
  grep -E "FAIL|ERROR|Error|disagree|unpowered" "$work/netlist.log" || tail -5 "$work/netlist.log"
  echo "FAIL four-state: netlist not written from $db"
  exit 1
}
grep -E "^(switched|always-on|macros|damage)" "$work/netlist.log"
if [ ! -s "$work/switched_nets.txt" ] || [ ! -s "$work/aon_state.txt" ] || [ ! -s "$work/macros.txt" ] || [ ! -s "$work/mds.v" ]; then
  echo "FAIL four-state: empty netlist or list"
  exit 1
fi

# forces for the rail cut, the watched vector with names for the report, and macro contents
awk -v states="$(wc -l < "$work/aon_state.txt")" '
  FNR == 1 { file++ }
  file == 1 { force[++forces] = $0 }
  file == 2 { state[n++] = $0 }
  file == 3 { macro[++macros] = substr($0, length($1) + 2); switched_macro[macros] = $1 }
  END {
    printf "localparam int STATES = %d;\n", states
    printf "wire [STATES-1:0] aon_state;\n"
    for (i = 0; i < n; i++) {
      printf "assign aon_state[%d] = dut.%s;\n", i, state[i]
    }
    printf "function automatic string state_name(input int index);\n  case (index)\n"
    for (i = 0; i < n; i++) {
      name = state[i]
      sub(/^\\/, "", name)
      sub(/ \./, ".", name)
      printf "    %d: return \"%s\";\n", i, name
    }
    printf "    default: return \"\";\n  endcase\nendfunction\n"
    printf "wire first_switched = dut.%s;\n", force[1]
    printf "task automatic cut_rail;\n"
    for (i = 1; i <= forces; i++) {
      printf "  force dut.%s = 1'\''bx;\n", force[i]
    }
    printf "endtask\n"
    printf "task automatic raise_rail;\n"
    for (i = 1; i <= forces; i++) {
      printf "  release dut.%s;\n", force[i]
    }
    printf "endtask\n"
    printf "task automatic fill_macros;\n"
    for (i = 1; i <= macros; i++) {
      path = "dut." macro[i] ".i_SRAM_1P_behavioral_bm_bist"
      printf "  for (int a = 0; a < 512; a++) %s.memory[a] = {$urandom, $urandom};\n", path
      printf "  %s.dr_r = {$urandom, $urandom};\n", path
    }
    printf "endtask\n"
    printf "task automatic refill_switched_macros;\n"
    for (i = 1; i <= macros; i++) {
      if (switched_macro[i] != 1) continue
      path = "dut." macro[i] ".i_SRAM_1P_behavioral_bm_bist"
      printf "  for (int a = 0; a < 512; a++) %s.memory[a] = {$urandom, $urandom};\n", path
      printf "  %s.dr_r = {$urandom, $urandom};\n", path
    }
    printf "endtask\n"
  }' "$work/switched_nets.txt" "$work/aon_state.txt" "$work/macros.txt" > "$work/four_state_watch.svh"

# the kit's flops switch in zero time, so flops behind a clock tree would take their neighbour's new
# value; a copy of the models gives every flop output 1 ns
awk '/^module sg13g2_s?df/ { flop = 1 } /^endmodule/ { flop = 0 }
     flop && /buf \(Q, / { sub(/buf \(/, "buf #1 (") } { print }' "$cells/sg13g2_stdcell.v" > "$work/sg13g2_stdcell.v"

iverilog -g2012 -I "$work" -o "$work/four_state.vvp" -s four_state_tb tests/cases/four_state_tb.sv "$work/mds.v" \
  "$work/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$work/compile.log" 2>&1 || {
  tail -20 "$work/compile.log"
  echo "FAIL four-state: testbench does not compile"
  exit 1
}

status=0
timeout 1200 vvp -n "$work/four_state.vvp" > "$work/sim.log" 2>&1 || status=$?
grep -E "^(watching|list holds|BIST|PASS|FAIL)|answered|reads 0x" "$work/sim.log" || true
if [ $status -ne 0 ]; then
  echo "FAIL four-state: simulation stopped with status $status"
  exit 1
fi
if grep -q "^FAIL" "$work/sim.log" || ! grep -q "^PASS four-state reset" "$work/sim.log" \
    || ! grep -q "^PASS four-state isolation" "$work/sim.log" || ! grep -q "^PASS four-state power-up" "$work/sim.log"; then
  grep -q "^FAIL" "$work/sim.log" || echo "FAIL four-state: simulation ended without a verdict"
  exit 1
fi
