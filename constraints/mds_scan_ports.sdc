# outside the shift mode the scan ports keep the share of each functional period that the 20 ns scan
# budget takes of the 50 ns shift period, so that they stay constrained in every mode
set sample_test [expr {0.4 * $sample_period}]
set fabric_test [expr {0.4 * $fabric_period}]

# scan chains of the switched domain
set_input_delay {*}$sample_outside -max $sample_test [get_ports scan_sw_in*]
set_input_delay {*}$sample_outside -min 0.0 [get_ports scan_sw_in*]
set_output_delay {*}$sample_outside -max $sample_test [get_ports scan_sw_out*]
set_output_delay {*}$sample_outside -min 0.0 [get_ports scan_sw_out*]

# scan chains of the always-on domain
set_input_delay {*}$fabric_outside -max $fabric_test [get_ports scan_aon_in*]
set_input_delay {*}$fabric_outside -min 0.0 [get_ports scan_aon_in*]
set_output_delay {*}$fabric_outside -max $fabric_test [get_ports scan_aon_out*]
set_output_delay {*}$fabric_outside -min 0.0 [get_ports scan_aon_out*]
