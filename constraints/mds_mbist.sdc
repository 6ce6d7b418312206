set sample_period 8.333
set fabric_period 10.0
set crossing_bound 8.333
source constraints/mds_clocks.sdc

# test logic idle: memory BIST runs from the registers in functional mode
set_case_analysis 0 [get_ports test_mode]
# scan shift off during memory BIST
set_case_analysis 0 [get_ports scan_en]

# the BIST controllers run, so their macro-port paths and the macros' BIST checks are timed here; the
# functional ports stay timed as in mode func because the macros' BIST enable has no timing arc

source constraints/mds_ports.sdc
source constraints/mds_exceptions.sdc
source constraints/mds_scan_ports.sdc
