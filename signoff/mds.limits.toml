kind = "block"
kit = "ihp-sg13g2"

# planned size about 31,000 instances, ceiling twice that
cells = 62000

[limits]
# static drop is linear in current, so 2% at 1.25 times full-rate power is 1.6% at the full-rate workload's power
ir_drop_pct = 1.6

[routing]
# signals on Metal1 to Metal5, TopMetal2 only for the supply taps
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# functional clocks
[[timing.clock]]
name = "sample_clk"
modes = ["func", "sw_off", "mbist"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "fabric_clk"
modes = ["func", "sw_off", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

# scan shift clocks
[[timing.clock]]
name = "sample_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "fabric_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.30]

# every port, clocks included
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

# read-channel sample port, west edge
[[timing.port]]
name = "rc_*"
modes = ["func", "sw_off", "mbist"]
input_ns = [0.0, 3.75]

# AHB-Lite slave, south edge
[[timing.port]]
name = "ahb_*"
modes = ["func", "sw_off", "mbist"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# interrupt
[[timing.port]]
name = "irq"
modes = ["func", "sw_off", "mbist"]
output_ns = [0.0, 4.0]

# scan chains at the tester's shift clock
[[timing.port]]
name = "scan_*_in"
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "scan_*_out"
modes = ["shift"]
output_ns = [0.0, 20.0]

# words binned per word offered at full rate, so no word is lost
[[goal]]
figure = "bench_min_words_per_cycle"
min = 1.0

# longest merge pass of up to 64 new regions, in fabric cycles
[[goal]]
figure = "bench_max_merge_cycles"
max = 600

# march and checkerboard on all ten macros, in cycles
[[goal]]
figure = "bench_max_mbist_cycles"
max = 9999

# outline at RTL freeze: cells and macros of the frozen netlist at 53% of the core, die at 1.5:1
[[goal]]
figure = "die_area_um2"
max = 4840000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.49
max = 1.51
