name,figure,value
mds,bench_idle_end_ns,31189
mds,bench_idle_start_ns,6195
mds,bench_mbist_cycles,7175
mds,bench_merge_cycles,583
mds,bench_words_per_cycle,1
mds,bench_workload_end_ns,107415
mds,bench_workload_start_ns,7097
mds,cell_area_um2,1.26065e+06
mds,core_area_um2,4.63958e+06
mds,die_area_um2,4.83578e+06
mds,die_aspect,1.50002
mds,excepted_endpoints,5952
mds,exceptions,18
mds,hold_slack_ns,0.060779
mds,max_delays_ns,58.333
mds,period_ns,8.333
mds,power_mw,18.1888
mds,setup_slack_ns,0.0574
mds,synth_cells,55595
mds,timed_endpoints,122754
mds,wire_length_um,5.3774e+06
