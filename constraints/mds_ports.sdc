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

# fabric_rst_n is the bus's HRESETn, asserted at any time and released synchronously to fabric_clk, so it
# takes the bus budget and its release is timed at every flop that it resets directly (recovery and removal)
set fabric_reset [get_ports fabric_rst_n]
set_input_delay {*}$fabric_outside -max 5.0 $fabric_reset
set_input_delay {*}$fabric_outside -min 0.0 $fabric_reset

# sample_rst_n comes with the read channel and is timed like its data; in test mode it resets every sample
# flop directly, and outside test mode only the reset and ready synchronizers and the sticky request
set sample_reset [get_ports sample_rst_n]
set_input_delay {*}$sample_outside -max 3.75 $sample_reset
set_input_delay {*}$sample_outside -min 0.0 $sample_reset

# the first stage of each reset synchronizer takes a release at any time and the second stage samples it a
# cycle later, so it keeps the recovery check of its port but has no removal check
set fabric_first_stage [get_pins -hierarchical *u_reset_sync.first_stage*/RESET_B -filter "full_name =~ u_aon*"]
set_false_path -hold -from $fabric_reset -to $fabric_first_stage

# sample_rst_n may be released at any time outside test mode; the same holds for the first stages of the
# sample side's reset and ready synchronizers
set sample_first_stage [get_pins -hierarchical {*u_ctrl.u_reset_sync.first_stage*/RESET_B *u_ctrl.u_fabric_ready_sync.first_stage*/RESET_B}]
set_false_path -hold -from $sample_reset -to $sample_first_stage

# the clocks are asynchronous; every crossing is a gray pointer, a synchronized level or a word held stable
# across a synchronized handshake, so each path is bounded to the shorter period to keep gray codes one step apart
set_max_delay -ignore_clock_latency -from [get_clocks sample_clk] -to [get_clocks fabric_clk] $crossing_bound
# the receiving synchronizer takes any arrival, so crossings have no hold check
set_false_path -hold -from [get_clocks sample_clk] -to [get_clocks fabric_clk]

# fabric to sample crossings, bounded as above
set_max_delay -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks sample_clk] $crossing_bound
# the receiving synchronizer takes any arrival, so crossings have no hold check
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks sample_clk]
