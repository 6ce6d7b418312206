create_clock -name sample_clk -period $sample_period [get_ports sample_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]

# uncertainty
set_clock_uncertainty -setup 0.25 [get_clocks sample_clk]
set_clock_uncertainty -setup 0.30 [get_clocks fabric_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {sample_clk fabric_clk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# kit fanout limit
set_max_fanout 8 [current_design]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {sample_clk fabric_clk}]
}
