set sample_period 8.333
set fabric_period 10.0
set crossing_bound 8.333
source constraints/mds_clocks.sdc

# test logic idle: functional mode
set_case_analysis 0 [get_ports test_mode]
# scan shift off in functional mode
set_case_analysis 0 [get_ports scan_en]

# both BIST controllers idle outside mode mbist: their memory enable registers hold 0, which turns off the
# macros' BIST-port checks; mode mbist times those paths
set bist_memory_enables [get_pins -of_objects [get_cells -hierarchical *u_mbist*memory_enable*] -filter "direction == output"]
set_case_analysis 0 $bist_memory_enables

source constraints/mds_ports.sdc
source constraints/mds_exceptions.sdc
source constraints/mds_scan_ports.sdc
