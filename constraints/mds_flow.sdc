set sample_period 8.333
set fabric_period 10.0
set crossing_bound 8.333
source constraints/mds_clocks.sdc
source constraints/mds_ports.sdc
source constraints/mds_scan_ports.sdc

# test controls are left free here, so that the flow also repairs the shift paths; they take the scan
# ports' share of each period
set test_controls [get_ports {test_mode scan_en}]
set_input_delay {*}$sample_outside -max $sample_test $test_controls
set_input_delay {*}$sample_outside -min 0.0 $test_controls
set_input_delay {*}$fabric_outside -max $fabric_test -add_delay $test_controls
set_input_delay {*}$fabric_outside -min 0.0 -add_delay $test_controls
