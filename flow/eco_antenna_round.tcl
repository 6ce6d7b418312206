# The ECO variant's round of antenna diodes on its own detailed route (flow/eco_route_antennas.tcl), in a
# process of its own after the route stage's detailed_route and again after the closing round (Makefile,
# target eco), with the route stage's arguments. It reads and writes the variant's 5_2_route.odb; the filler,
# finish and GDS steps follow.
# MDS_ANTENNA_ROUND names the round (1 before the closing round, 2 after it), its reports and its diodes.
read_db $::env(MDS_ECO_ROUTED)
set d $::env(REPORTS_DIR)
set round $::env(MDS_ANTENNA_ROUND)
set ::mds_round_suffix [expr {$round eq "1" ? "" : $round}]
set ::all_args [list -output_drc $d/5_route_antenna_round${::mds_round_suffix}_drc.rpt -output_maze $d/maze_antenna_round${::mds_round_suffix}.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 -drc_report_iter_step 5]
set t0 [clock seconds]
source flow/eco_route_antennas.tcl
puts "antenna round: [expr {[clock seconds] - $t0}] s"
check_antennas -report_file $d/drt_antennas_after_round${::mds_round_suffix}.log
write_db $::env(MDS_ECO_ROUTED)
