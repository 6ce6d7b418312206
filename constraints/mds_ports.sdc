set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set sample_outside [at_mean_arrival sample_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# read channel, west edge
set_input_delay {*}$sample_outside -max 3.75 [get_ports rc_*]
set_input_delay {*}$sample_outside -min 0.0 [get_ports rc_*]

# ahb-lite slave, south edge
set ahb_inputs [get_ports ahb_* -filter "direction == input"]
set ahb_outputs [get_ports ahb_* -filter "direction == output"]
set_input_delay {*}$fabric_outside -max 5.0 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0.0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 5.0 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0.0 $ahb_outputs

# interrupt
set_output_delay {*}$fabric_outside -max 4.0 [get_ports irq]
set_output_delay {*}$fabric_outside -min 0.0 [get_ports irq]

# sample_rst_n asserts asynchronously and is released through a two-flop synchronizer, so only its wire to
# the synchronizer and to the test-mode bypass is bounded, to one sample period
set_max_delay -ignore_clock_latency -from [get_ports sample_rst_n] $sample_period
# no hold or removal check on an asynchronous reset; the synchronizer orders its release
set_false_path -hold -from [get_ports sample_rst_n]

# fabric_rst_n is handled like sample_rst_n, bounded to one fabric period
set_max_delay -ignore_clock_latency -from [get_ports fabric_rst_n] $fabric_period
# no hold or removal check on an asynchronous reset; the synchronizer orders its release
set_false_path -hold -from [get_ports fabric_rst_n]

# the clocks are asynchronous; every crossing is a gray pointer, a synchronized level or a word held stable
# across a synchronized handshake, so each path is bounded to the shorter period to keep gray codes one step apart
set_max_delay -ignore_clock_latency -from [get_clocks sample_clk] -to [get_clocks fabric_clk] $crossing_bound
# the receiving synchronizer takes any arrival, so crossings have no hold check
set_false_path -hold -from [get_clocks sample_clk] -to [get_clocks fabric_clk]

# fabric to sample crossings, bounded as above
set_max_delay -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks sample_clk] $crossing_bound
# the receiving synchronizer takes any arrival, so crossings have no hold check
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks sample_clk]
