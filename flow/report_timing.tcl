set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow build/mds/views/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast build/mds/views/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
read_db $::env(MDS_DB)
set mode $::env(MDS_MODE)

# clocks are propagated once the database holds a clock tree
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
read_sdc constraints/mds_$mode.sdc
source $platform/setRC.tcl
# wires from placement, or from the global route's guides with MDS_PARASITICS=global_routing
estimate_parasitics [expr {[info exists ::env(MDS_PARASITICS)] ? "-$::env(MDS_PARASITICS)" : "-placement"}]

# summary per corner, then the worst paths of the slow corner
foreach corner {slow fast} {
  set setup [worst_slack -corner $corner -max]
  set hold [worst_slack -corner $corner -min]
  set tns [total_negative_slack -corner $corner -max]
  puts [format "mode %-7s corner %-5s setup WNS %8.3f ns  TNS %10.3f ns  hold WNS %8.3f ns" $mode $corner $setup $tns $hold]
}
report_checks -corner slow -path_delay max -group_path_count 10 -format end
report_checks -corner slow -path_delay max -fields {fanout cap slew} -digits 3
report_checks -corner fast -path_delay min -group_path_count 5 -format end
