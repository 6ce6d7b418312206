# the mend of commit ddbe512 made on a final database of the RTL before it, for a simulation only: the bank
# clock gate's enable ORed with the inverted bank reset (used through MDS_DAMAGE by scripts/four_state.sh and
# scripts/mbist_netlist.sh in runs/eco-12.rst)
set block [ord::get_db_block]
set db [ord::get_db]
set gate_pin [[$block findInst {u_sw/u_cg_hist.u_gate}] findITerm GATE]
set enable_net [$gate_pin getNet]
set reset_net [$block findNet {u_sw/bank_reset_n}]
set inverter [odb::dbInst_create $block [$db findMaster sg13g2_inv_1] mend_bank_reset_inv]
set or_gate [odb::dbInst_create $block [$db findMaster sg13g2_or2_1] mend_bank_gate_or]
set reset_low [odb::dbNet_create $block mend_bank_reset_low]
set gate_enable [odb::dbNet_create $block mend_bank_gate_enable]
[$inverter findITerm A] connect $reset_net
[$inverter findITerm Y] connect $reset_low
$gate_pin disconnect
[$or_gate findITerm A] connect $enable_net
[$or_gate findITerm B] connect $reset_low
[$or_gate findITerm X] connect $gate_enable
$gate_pin connect $gate_enable
puts "damage: bank clock gate enable [$enable_net getName] ORed with the inverted [$reset_net getName]"
