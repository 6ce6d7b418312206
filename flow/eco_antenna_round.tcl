# The ECO variant's round of antenna diodes on its own detailed route (flow/eco_route_antennas.tcl), in a
# process of its own after the route stage's detailed_route (Makefile, target eco), with that stage's
# arguments. It reads and writes the variant's 5_2_route.odb; the filler, finish and GDS steps follow.
read_db $::env(MDS_ECO_ROUTED)
set d $::env(REPORTS_DIR)
set ::all_args [list -output_drc $d/5_route_antenna_round_drc.rpt -output_maze $d/maze_antenna_round.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 -drc_report_iter_step 5]
set t0 [clock seconds]
source flow/eco_route_antennas.tcl
puts "antenna round: [expr {[clock seconds] - $t0}] s"
check_antennas -report_file $d/drt_antennas_after_round.log
write_db $::env(MDS_ECO_ROUTED)
