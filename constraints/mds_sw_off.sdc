set sample_period 8.333
set fabric_period 10.0
set crossing_bound 8.333
source constraints/mds_clocks.sdc

# test logic idle: functional mode
set_case_analysis 0 [get_ports test_mode]
# scan shift off in functional mode
set_case_analysis 0 [get_ports scan_en]

# VDD_SW off: the clamp enable from u_aon is on, so every clamp output in u_iso holds 0 and no switched
# signal reaches the always-on logic; it is set on the clamps' enable pins, which the flat netlist keeps
set clamp_enables [get_pins -of_objects [get_cells -hierarchical *u_iso*] -filter "direction == input && name == A"]
set_case_analysis 1 $clamp_enables

# both BIST controllers idle outside mode mbist: their memory enable registers hold 0, which turns off the
# macros' BIST-port checks
set bist_memory_enables [get_pins -of_objects [get_cells -hierarchical *u_mbist*memory_enable*] -filter "direction == output"]
set_case_analysis 0 $bist_memory_enables

source constraints/mds_ports.sdc
source constraints/mds_exceptions.sdc
source constraints/mds_scan_ports.sdc
