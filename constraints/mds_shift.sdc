set sample_period 50.0
set fabric_period 50.0
set crossing_bound 50.0
source constraints/mds_clocks.sdc

# test mode: each domain's reset comes from its port, and the clock gates are open
set_case_analysis 1 [get_ports test_mode]
# shifting: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

source constraints/mds_ports.sdc
source constraints/mds_exceptions.sdc

# chains of the switched domain, at the tester's shift clock
set_input_delay {*}$sample_outside -max 20.0 [get_ports scan_sw_in*]
set_input_delay {*}$sample_outside -min 0.0 [get_ports scan_sw_in*]
set_output_delay {*}$sample_outside -max 20.0 [get_ports scan_sw_out*]
set_output_delay {*}$sample_outside -min 0.0 [get_ports scan_sw_out*]

# chains of the always-on domain
set_input_delay {*}$fabric_outside -max 20.0 [get_ports scan_aon_in*]
set_input_delay {*}$fabric_outside -min 0.0 [get_ports scan_aon_in*]
set_output_delay {*}$fabric_outside -max 20.0 [get_ports scan_aon_out*]
set_output_delay {*}$fabric_outside -min 0.0 [get_ports scan_aon_out*]
