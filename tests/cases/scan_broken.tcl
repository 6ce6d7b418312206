# the first flop of switched chain 3 takes its scan data from chain 2's input; next_flop comes from
# scripts/scan_netlist.tcl, which sources this file
set block [ord::get_db_block]
set victim [next_flop [[$block findBTerm "scan_sw_in\[3\]"] getNet]]
set scan_data [$victim findITerm SCD]
$scan_data disconnect
$scan_data connect [[$block findBTerm "scan_sw_in\[2\]"] getNet]
puts "damage: [$victim getName] shifts from scan_sw_in\[2\]"
